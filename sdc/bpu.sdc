# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# crossings between clk and ring_clk
# The clocks are asynchronous and every crossing lands in a two-flop synchronizer or in a word held by a
# toggle handshake, so only the skew between bits matters: it is held under one functional core cycle, in
# both modes and at every speed grade.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring back to the core
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation; the synchronizers take metastability
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same from the ring back to the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# register file macros
# The macro has a typical view only, so its delays are scaled as the kit's cells scale from TT to the corner
# (1.45 to SS, 0.72 to FF), with the 10% minimum on the other side. Its setup and hold checks are scaled by
# 1.45 at SS, since the timer scales checks only under -cell_check. At TT and FF they keep the typical
# values, because the view gives no faster figure to scale them down to.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set role $::env(SIGNOFF_ROLE)
}
set macro_derate [dict get {slow {0.90 1.45} typical {0.90 1.10} fast {0.72 1.10}} $role]
set_timing_derate -cell_delay -early [lindex $macro_derate 0] [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late [lindex $macro_derate 1] [get_lib_cells */fakeregfile_128x64]
set macro_check [dict get {slow 1.45 typical 1.00 fast 1.00} $role]
set_timing_derate -cell_check -early $macro_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late $macro_check [get_lib_cells */fakeregfile_128x64]

# lookup loop
set lookup_first [get_cells -hierarchical -filter {ref_name == fakeregfile_128x64} {*gen_lht* *gen_brt*}]
set lookup_second [get_cells -hierarchical -filter {ref_name == fakeregfile_128x64} *gen_pht*]
# the loop's first cycle starts at the local history and result table reads, so it is reported on its own
group_path -name L1 -from $lookup_first
# the second cycle starts at the pattern table read and ends at the next-PC registers and table rows
group_path -name L2 -from $lookup_second

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
# The sign-off command's procedures put each budget at the register nearest the mean arrival once the tree is
# built. A session without them, such as a top-level one that reads these constraints, counts the budgets
# from the clock edge at the port instead; the routed constraints of the hand-off views hold the reference pins.
if {[file readable /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
} else {
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
proc port_budget {direction reference period share ports args} {
  set_${direction}_delay {*}$reference {*}$args -max [expr {$share * $period}] $ports
  set_${direction}_delay {*}$reference {*}$args -min 0 $ports
}
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# fetch request
port_budget input $core $core_period [dict get $share fetch] [get_ports {fetch_valid fetch_thread fetch_pc[*]}]
port_budget output $core $core_period [dict get $share fetch] [get_ports fetch_ready]

# redirect
port_budget input $core $core_period [dict get $share redirect] [get_ports {redirect_valid redirect_thread redirect_pc[*] redirect_tag[*]}]

# prediction
port_budget output $core $core_period [dict get $share prediction] [get_ports pred_*]

# retire
port_budget input $core $core_period [dict get $share retire] [get_ports {retire_valid retire_thread retire_pc[*] retire_outcome[*] retire_target[*] retire_tag[*] retire_counters[*] retire_lhist[*] retire_conf[*]}]
port_budget output $core $core_period [dict get $share retire] [get_ports retire_ready]

# refill feedthrough
port_budget input $core $core_period [dict get $share refill] [get_ports refill_in[*]]
port_budget output $core $core_period [dict get $share refill] [get_ports refill_out[*]]

# core reset
port_budget input $core $core_period [dict get $share reset] [get_ports rst_n]

# register ring
port_budget input $ring $ring_period [dict get $share ring] [get_ports {ring_rst_n ring_in_valid ring_in_write ring_in_done ring_in_hop[*] ring_in_reg[*] ring_in_data[*] ring_out_ready}]
port_budget output $ring $ring_period [dict get $share ring] [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_hop[*] ring_out_reg[*] ring_out_data[*]}]

# scan, chains 0 to 6 on clk and chain 7 on ring_clk
port_budget input $core $core_period [dict get $share scan] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
port_budget output $core $core_period [dict get $share scan] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget input $ring $ring_period [dict get $share scan] [get_ports scan_in[7]]
port_budget output $ring $ring_period [dict get $share scan] [get_ports scan_out[7]]
# scan_en is timed against clk alone; the ring registers meet it through the crossing bound
port_budget input $core $core_period [dict get $share scan] [get_ports scan_en]

# port paths
# paths from and to the ports spend part of their cycle outside, so they are reported apart from the core
group_path -name ports -from [all_inputs]
# the same for the outputs
group_path -name ports -to [all_outputs]
