# A routed layout timed at another grade's constraints: its extracted parasitics read back, both corners,
# slack by path group and the worst paths. Used to plan a grade before its own layout exists.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] .. eco reports.tcl]
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ESTIMATE_SPEF)
set out $::env(ESTIMATE_DIR)
file mkdir $out
report_groups $out/groups.rpt
# the ports that the final interface changes: redirect inputs, prediction outputs and the refill exit
report_eco_paths $out/ports.rpt

# endpoints by setup slack at the slow corner, in 25 ps bins below 100 ps
set channel [open $out/histogram.rpt w]
foreach group {L1 L2 clk ports} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -corner slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
  set bins [dict create]
  foreach path $paths {
    set bin [expr {int(floor([get_property $path slack] / 25.0)) * 25}]
    dict incr bins $bin
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $channel [format "%-6s slack %5d .. %5d ps  endpoints %6d" $group $bin [expr {$bin + 25}] [dict get $bins $bin]]
  }
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
foreach group {L1 L2 clk ports} {
  report_checks -path_group [list $group] -path_delay max -corner slow -group_path_count 2 -fields {fanout} -digits 1 \
    >> $out/groups_setup.rpt
}
