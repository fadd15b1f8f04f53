source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_route.odb
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/spef/${design}_$corner.spef
read_spef $views/spef/${design}_$corner.spef

# timing model of the functional mode, macros derated for the corner as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ${design}_$corner $views/lib/${design}_$corner.lib

