source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $flow_dir/2_floorplan.odb
read_constraints

scan_swap
global_connect

global_placement -timing_driven -density $place_density
scan_stitch $flow_dir/scan_chains.txt
global_connect

check_constraints
check_macros
check_supplies
save_stage 3_1_global
