source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_route.odb
set views $::env(VIEWS_DIR)

# abstract, every used layer blocked over the die, supply straps as pins
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlists, without and with supplies
# Fill and tap cells have no signal pins, so the netlist for timing and simulation leaves them out.
write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v
