source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $flow_dir/reports

# global route, nothing above M7
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_groups $reports/5_1_groups_global.rpt

# repair on global routes at both corners
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
source [file join [file dirname [info script]] spares.tcl]
spare_keep_clear "global route repair"
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_groups $reports/5_1_groups_repaired.rpt

# fill every row, taps stay
filler_placement $fill_cells
check_placement
global_connect
check_supplies grid

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
# the kit's technology LEF has no antenna rules, so this finds nothing by construction
check_antennas -report_file $reports/5_2_antenna.rpt
check_placement
check_wiring
save_stage 5_route

# extracted timing at both corners, after the routed database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
report_groups $reports/5_3_groups.rpt
report_clock_figures $reports/5_3_clocks.rpt $macro_clock_spread
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical.rpt
report_design_area
report_cell_counts $reports/5_3_cells.rpt
