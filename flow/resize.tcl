source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/3_1_global.odb
read_constraints

estimate_parasitics -placement
repair_design
report_design_area
save_stage 3_2_resize
