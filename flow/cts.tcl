source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $flow_dir/3_3_detail.odb
read_constraints

# a buffer behind every input port, which later repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -inputs

# a buffer at each output that a gate drives, beside its pin
foreach port $gated_outputs {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $port -buffer_cell $output_buffer -location [list $x $y] -buffer_name ${port}_port \
    -net_name ${port}_gate
}
detailed_placement
source [file join [file dirname [info script]] spares.tcl]
spare_keep_clear "port buffers"

# clock trees
# The macros' clock pins stay on clk: the tree builder takes them as sinks of the register tree, each on a leaf
# of its own at the level of the registers' leaves, so they are balanced with the registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_target
estimate_parasitics -placement

# port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports
report_cts -out_file $reports/4_cts_tree.rpt
report_clock_figures $reports/4_cts_clocks_tree.rpt $macro_clock_spread
report_groups $reports/4_cts_groups_tree.rpt

# setup and hold at both corners
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
spare_keep_clear "clock tree repair"
check_placement
global_connect
check_supplies grid
save_stage 4_cts

estimate_parasitics -placement
report_clock_figures $reports/4_cts_clocks.rpt $macro_clock_spread
report_groups $reports/4_cts_groups.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_cell_counts $reports/4_cts_cells.rpt
