source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $flow_dir/2_floorplan.odb
read_constraints

scan_swap
global_connect

# middle band between the macro rows, less the keep-out
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set band_bottom [expr {$band_bottom + $halo}]
set band_top [expr {$band_top - $halo}]

# refill stages
# In the base, the second stage stands midway between the western and eastern thirds of the south edge, so that
# the exit can move to the eastern third without moving the stage. The boxes are fences: the placer keeps every
# other cell out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]
set half_width [expr {round($refill_stage_width * $dbu / 2)}]
set height [expr {round($refill_stage_height * $dbu / $row_height) * $row_height}]
# A stage whose entry ends in 'exit' stands centred over the pins that it drives instead, within the core.
foreach stage $refill_stages {
  lassign $stage pattern side ports where
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$where eq "exit"} {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match $ports [$bterm getName]]} {
        lappend xs [lindex [$bterm getFirstPinLocation] 1]
      }
    }
    if {![llength $xs]} { error "no port matches $ports" }
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $centre))}]
  }
  if {$side eq "top"} {
    set top [expr {$band_top - ($band_top - [$core yMin]) % $row_height}]
    set bottom [expr {$top - $height}]
  } else {
    set bottom [expr {$band_bottom + ($row_height - ($band_bottom - [$core yMin]) % $row_height) % $row_height}]
    set top [expr {$bottom + $height}]
  }
  set name [string trimright $pattern .*]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  foreach bterm [$block getBTerms] {
    if {$ports eq "" || ![string match $ports [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $group addInst [$iterm getInst]
        incr members
      }
    }
  }
  if {!$members} { error "no instance matches $pattern" }
  puts [format "refill: %d cells of %s in %.2f .. %.2f x %.2f .. %.2f um" $members $pattern \
    [expr {double($centre - $half_width) / $dbu}] [expr {double($centre + $half_width) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Timing-driven placement would put repeaters on the exit's wires on the way to the western third, where they would
# stand in the way once the exit moves east, so those wires are left alone while it runs.
set exit_nets [get_nets refill_out*]
set_dont_touch $exit_nets
if {[info exists macro_clock_pins]} {
  source [file join [file dirname [info script]] gates.tcl]
  place_macro_clock_gates LOCKED
}
if {[info exists spare_reserve_spread]} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_reserve
}
global_placement -timing_driven -density $place_density
unset_dont_touch $exit_nets
if {[info exists macro_clock_pins]} {
  release_macro_clock_gates
}
source [file join [file dirname [info script]] spares.tcl]
spare_insert
scan_stitch $flow_dir/scan_chains.txt
global_connect

check_constraints
check_macros
check_supplies
save_stage 3_1_global
