# Idle power of a routed layout: both clocks running at their periods, every other input held still with the core
# out of reset and scan off, timed at the typical corner on its extracted parasitics. The timer's power report
# then gives the block's cost between bursts of traffic, without the activity of a workload.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IDLE_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(IDLE_SPEF)

set held [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] {^(clk|ring_clk)$}]
set_power_activity -input_ports [get_ports $held] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n ring_rst_n}] -activity 0 -duty 1

# The timer takes a gate's output as the clock scaled by its enable's duty, and gives an enable that no input
# reaches a duty of one half. With both threads stopped and initialization done, every clock gate's enable is low
# (no lookup, retire, allocation, redirect or ring transfer), so each is set so here.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {name == ENA}]
set_power_activity -pins $gate_enables -activity 0 -duty 0
puts "idle: [llength $gate_enables] clock gate enables held low"

set out $::env(IDLE_OUT)
report_power -digits 3 > $out.rpt
report_power -instances [get_cells -hierarchical -filter {ref_name == fakeregfile_128x64}] -digits 3 > $out.macros.rpt
report_power -instances [get_cells -hierarchical -filter {ref_name =~ ICG*}] -digits 4 > $out.gates.rpt
puts [exec cat $out.rpt]
