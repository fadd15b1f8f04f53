# register-file clock gates
# Each gate is found from the macro clock pin that its output drives, and set in the row of that pin on the
# macro's pin edge, outside the keep-out, the gate of the upper pin nearest the macro. The gates stay locked through
# global placement, so that the placer draws their enable logic to them, and are legalized with the other cells.
proc place_macro_clock_gates {status} {
  global macro_clock_pins macro_clock_gate_gap macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set gates {}
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "gates: [$inst getName]/$pin_name is not connected" }
      set gate ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "gates: [$inst getName]/$pin_name is not driven by a clock gate"
      }
      set pin_box [$iterm getBBox]
      lappend gates [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $gate]
    }
    set offset 0
    foreach entry [lsort -integer -decreasing -index 0 $gates] {
      lassign $entry pin_y pin_x gate
      set width [[$gate getMaster] getWidth]
      set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
      set clearance [expr {round(($macro_halo + $macro_clock_gate_gap) * $dbu)}]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $clearance - $offset - $width}]
      } else {
        set x [expr {[$box xMax] + $clearance + $offset}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      $gate setLocation $x $row_y
      $gate setPlacementStatus $status
      incr offset $width
      incr placed
      puts [format "gates: %s at %.3f %.3f um beside %s" [$gate getName] [expr {double($x) / $dbu}] \
        [expr {double($row_y) / $dbu}] [$inst getName]]
    }
  }
  puts "gates: $placed register-file clock gates placed"
}

proc release_macro_clock_gates {} {
  global macro_clock_pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $macro_clock_pins {
      foreach other [[[$inst findITerm $pin_name] getNet] getITerms] {
        if {[$other isOutputSignal]} { [$other getInst] setPlacementStatus PLACED }
      }
    }
  }
}

proc macro_clock_gate_insts {} {
  global macro_clock_pins
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $macro_clock_pins {
      foreach other [[[$inst findITerm $pin_name] getNet] getITerms] {
        if {[$other isOutputSignal]} { lappend gates [$other getInst] }
      }
    }
  }
  return $gates
}
