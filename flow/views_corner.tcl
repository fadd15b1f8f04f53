source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_route.odb
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/spef/${design}_$corner.spef
read_spef $views/spef/${design}_$corner.spef

# timing model of the functional mode, macros derated for the corner as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ${design}_$corner $views/lib/${design}_$corner.lib

# minimum period of each clock, register to register, from the timer
# The model writer's own minimum_period arc does not follow the timer (at SS it gave just under the
# constraint's period for the base, where the timer gives 1,045 ps), so each arc is rewritten with the
# timer's figure of the same session.
set lib_file $views/lib/${design}_$corner.lib
set channel [open $lib_file]
set text [read $channel]
close $channel
foreach clock {clk ring_clk} {
  set period [format %.2f [expr {[sta::find_clk_min_period [sta::find_clock $clock] 0] * 1e12}]]
  set pattern [string map [list CLOCK $clock] {(related_pin : "CLOCK";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);)}]
  if {[regsub -all $pattern $text "\\1$period\\2$period\\3" text] != 1} {
    puts "ERROR no single minimum_period arc of $clock in $lib_file"
    exit 1
  }
  puts "minimum period of $clock at $corner: $period ps"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
