source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# the corner's libraries, the routed netlist and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/spef/${design}_$corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(VIEW_SDC)

# minimum period of each clock, register to register
# The model writer's own minimum_period arc does not follow its timer (at SS it gave just under the
# constraint's period for the base), so each arc is rewritten with this timer's figure, which is the one
# that the sign-off command's timing uses.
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
