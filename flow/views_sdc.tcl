source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_route.odb

# one mode's constraints as they resolve on the routed tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -digits 4 $::env(VIEW_ROUTED_SDC)
