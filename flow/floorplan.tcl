source [file join [file dirname [info script]] setup.tcl]
read_netlist $::env(FLOW_NETLIST)
read_constraints

# outline from the synthesized area
# core area = (standard cells + macros) / utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die is the block's boundary, so it is the die that stands at the aspect, long side east-west, and the
# core lies inside it at the margin. With a margin m on each side, the die height H solves
#   (aspect x H - 2m) x (H - 2m) = core area.
# The core then takes whole rows, rounded down so that the die stays within that area, the die width is
# aspect x die height on the database grid, and the core width whole sites inside it. What the site grid
# leaves over lies at the core's east edge; it is printed as the residual.
# A configuration that gives die_size takes that die as it is, so that a later grade keeps an earlier outline.
set m2 [expr {2 * $core_margin}]
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set rows [expr {int(floor(($die_height - $m2) / $row_height + 1e-9))}]
  set core_height [expr {$rows * $row_height}]
  if {abs($core_height + $m2 - $die_height) > 0.5 / $dbu} {
    error [format "outline: a die %.3f um high holds no whole rows inside its margin" $die_height]
  }
} else {
  set b [expr {($aspect + 1) * $m2}]
  set die_estimate [expr {($b + sqrt($b * $b - 4 * $aspect * ($m2 * $m2 - $core_area))) / (2 * $aspect)}]
  set rows [expr {int(floor(($die_estimate - $m2) / $row_height + 1e-9))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + $m2}]
  set die_width [expr {round($aspect * $die_height * $dbu) / double($dbu)}]
}
set sites [expr {int(floor(($die_width - $m2) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set residual [expr {$die_width - $m2 - $core_width}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core target %.1f um2" $cell_area $macro_area $core_area]
puts [format "outline: die %.3f x %.3f um (%.1f um2, width - %.1f x height = %.3f um), core %.3f x %.3f um (%d sites, %d rows, %.1f um2), site residual %.3f um, starting utilization %.2f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $aspect [expr {$die_width - $aspect * $die_height}] \
  $core_width $core_height $sites $rows [expr {$core_width * $core_height}] $residual \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] checks.tcl]
check_macros

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# grid first, so that the pins can keep off the straps that reach the die edge
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

check_supplies grid

report_design_area
save_stage 2_floorplan
