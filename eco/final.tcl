set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts setup.tcl]
source [file join $flow_scripts checks.tcl]
source [file join $flow_scripts reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports $flow_dir/reports
read_eco_def $::env(ECO_FINAL_IN)

global_connect
check_placement
check_supplies grid
# the kit's technology LEF has no antenna rules, so this finds nothing by construction
check_antennas -report_file $reports/eco_3_antenna.rpt
check_wiring
save_stage 5_route

annotate_extracted $flow_dir/5_route.spef
report_eco_paths $reports/eco_3_final.rpt
report_groups $reports/eco_3_groups.rpt
report_clock_figures $reports/eco_3_clocks.rpt $macro_clock_spread
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_3_electrical.rpt
report_cell_counts $reports/eco_3_cells.rpt
