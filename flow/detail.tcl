source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $flow_dir/3_2_resize.odb
read_constraints

detailed_placement
improve_placement
optimize_mirroring
source [file join [file dirname [info script]] spares.tcl]
spare_keep_clear detail
check_placement
check_supplies grid
save_stage 3_3_detail

# placed timing at the slow corner, by path group
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_design_area > $reports/3_3_area.rpt
set channel [open $reports/3_3_groups.rpt w]
foreach group {L1 L2 clk ring_clk ports {path delay}} {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  set line [format "%-10s wns %7.1f ps  tns %9.1f ps  endpoints %6d  worst %s -> %s" $group $worst $total [llength $paths] \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  puts $line
  puts $channel $line
}
close $channel
report_tns > $reports/3_3_timing.rpt
report_wns >> $reports/3_3_timing.rpt
foreach group {L1 L2 clk ring_clk ports {path delay}} {
  report_checks -path_group [list $group] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/3_3_timing.rpt
}
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/3_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
global_route -allow_congestion -congestion_report_file $reports/3_3_congestion.rpt
