source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/4_cts.odb
read_constraints

# the route that the routing stage starts from, its guides kept for the usage by region
global_route -guide_file $::env(FIGURES_DIR)/guides.txt -verbose
