set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts setup.tcl]
source [file join $flow_scripts reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports $flow_dir/reports
file mkdir $reports

# the base's routed database at the final budgets
read_db $::env(ECO_BASE_DIR)/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
annotate_extracted $flow_dir/eco_1_base.spef
report_eco_paths $reports/eco_1_base.rpt
report_groups $reports/eco_1_base_groups.rpt

# refill exit to the eastern third of the south edge
# Same bit order, layers and strap rule as the base's pins: bit 0 first from the west, alternate vertical
# layers, and a bit that would land on a strap reaching the edge takes the other layer.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set edge_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $pin_layers_vertical || [$wire yMin] > [$die yMin]} continue
      set clearance [expr {[[$wire getTechLayer] getPitch] * 1.5}]
      lappend edge_straps [list $layer [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}
set exit_left [expr {2 * $die_width / 3}]
set exit_right [expr {$die_width - $core_margin - 1}]
set exit_width 552
set step [expr {($exit_right - $exit_left) / $exit_width}]
for {set bit 0} {$bit < $exit_width} {incr bit} {
  set x [expr {$exit_left + ($bit + 0.5) * $step}]
  set layer [lindex $pin_layers_vertical [expr {$bit % [llength $pin_layers_vertical]}]]
  foreach strap $edge_straps {
    lassign $strap strap_layer low high
    if {$strap_layer eq $layer && $x * $dbu > $low && $x * $dbu < $high} {
      set layer [lindex $pin_layers_vertical [expr {($bit + 1) % [llength $pin_layers_vertical]}]]
    }
  }
  place_pin -pin_name "refill_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
}

# wire estimate of the moved exit, from a global route of the exit nets alone
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[string match refill_out* [$bterm getName]] && [[$bterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$bterm getNet] getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_1_congestion.rpt
estimate_parasitics -global_routing
report_eco_paths $reports/eco_1_estimate.rpt

remove_fillers
write_def $flow_dir/eco_1_pins.def
