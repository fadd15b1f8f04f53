source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# the slow corner alone, or both corners behind the tree
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_netlist {netlist} {
  global platform design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $netlist
  link_design $design
}

proc read_constraints {} {
  global platform dont_use_cells signal_layers clock_layers
  set ::scan_en_free 1
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells

  # One session holds both corners, so the macros take the fast corner's early derate and hold check on both;
  # hold from and into them is then read as sign-off reads it at the fast corner, and setup keeps the slow
  # corner's scaled checks.
  if {[info exists ::env(FLOW_FAST_LIBS)]} {
    set_timing_derate -cell_delay -early 0.72 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_check -early 1.00 [get_lib_cells */fakeregfile_128x64]
  }
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  write_verilog $flow_dir/$name.v
}
