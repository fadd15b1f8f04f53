# A configuration that names a pin plan takes every signal pin from it, layer, box and status as they stand
# there (scripts/pin_plan.py), so that a grade keeps another layout's pins; the rest of this file then does
# not run.
if {[info exists pin_plan_file]} {
  source [file join [file dirname $::env(DESIGN_CONFIG)] $pin_plan_file]
  if {[info exists pin_plan_die]} {
    source [file join [file dirname [info script]] pins_moved.tcl]
    set pin_plan [move_pin_plan $pin_plan $pin_plan_die]
  }
  set plan_block [ord::get_db_block]
  set planned 0
  foreach entry $pin_plan {
    lassign $entry name layer x0 y0 x1 y1 status
    set bterm [$plan_block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin plan: the netlist has no port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    # the database's name for a DEF pin that is FIXED is FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr planned
  }
  foreach bterm [$plan_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pin plan: port [$bterm getName] is not in the plan" }
  }
  puts "pins: $planned from the plan $pin_plan_file"
  return
}

set band_bottom [expr {$core_margin + $macro_height}]
set band_top [expr {$core_margin + $core_height - $macro_height}]
set middle [expr {$die_height / 2}]

# supply straps that reach the die edge, as x ranges with a track of clearance
set edge_straps {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $pin_layers_vertical || [$wire yMin] > 0 && [$wire yMax] < round($die_height * $dbu)} continue
      set clearance [expr {[[$wire getTechLayer] getPitch] * 1.5}]
      lappend edge_straps [list $layer [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}

# refill bus in bit order, bit 0 first from the west, on alternate vertical layers
# A bit that would land on a strap takes the other layer, since the router finds no way into it there.
proc place_bus {bus width edge left right} {
  global pin_layers_vertical die_height edge_straps dbu
  set step [expr {($right - $left) / $width}]
  set y [expr {$edge eq "top" ? $die_height : 0}]
  for {set bit 0} {$bit < $width} {incr bit} {
    set x [expr {$left + ($bit + 0.5) * $step}]
    set layer [lindex $pin_layers_vertical [expr {$bit % [llength $pin_layers_vertical]}]]
    foreach strap $edge_straps {
      lassign $strap strap_layer low high
      if {$strap_layer eq $layer && $x * $dbu > $low && $x * $dbu < $high} {
        set layer [lindex $pin_layers_vertical [expr {($bit + 1) % [llength $pin_layers_vertical]}]]
      }
    }
    place_pin -pin_name "$bus\[$bit\]" -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
place_bus refill_in 552 top [expr {$die_width / 3}] [expr {2 * $die_width / 3}]
# the exit in the western third, or in the eastern third where the configuration says so
if {[info exists refill_exit] && $refill_exit eq "east"} {
  place_bus refill_out 552 bottom [expr {2 * $die_width / 3}] [expr {$die_width - $core_margin - 1}]
} else {
  place_bus refill_out 552 bottom [expr {$core_margin + 1}] [expr {$die_width / 3}]
}

# clock and reset at the middle of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$middle - 1}]] -force_to_die_boundary

# west edge: fetch and redirect above the clock, prediction below
set_io_pin_constraint -region left:[expr {$middle + 1}]-$band_top \
  -pin_names {fetch_* redirect_*}
set_io_pin_constraint -region left:$band_bottom-[expr {$middle - 2}] -pin_names {pred_*}

# east edge: retire above the middle, ring and scan below
set_io_pin_constraint -region right:$middle-$band_top -pin_names {retire_*}
set_io_pin_constraint -region right:[expr {$band_bottom + 6}]-$middle -pin_names {ring_*}
set_io_pin_constraint -region right:$band_bottom-[expr {$band_bottom + 6}] -pin_names {scan_*}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
