# spare cells: one cluster beside each unit's control registers, and clusters spread evenly over the rest of the
# standard-cell area, each with its gates' inputs and its flops' D on a tie cell of its own and its gates' outputs
# unloaded

# the macros of each row, south then north, west to east, as boxes in database units
proc spare_macro_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {}
  foreach side {south north} {
    set row {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {($side eq "south") == ([$box yMax] < $middle)} {
        lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $row]} { error "spares: no macro in the $side row" }
    lappend rows [lsort -integer -index 0 $row]
  }
  return $rows
}

# keep-out boxes, in database units: the refill stages' fences, and each macro with its halo and the strip along
# its edges where the macro pins' buffers stand, each grown by the margin
proc spare_keepouts {} {
  global spare_keepout_margin macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($spare_keepout_margin * $dbu)}]
  set boxes {}
  foreach region [$block getRegions] {
    if {![string match u_refill_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  if {[llength $boxes] != 2} { error "spares: [llength $boxes] refill fences found, 2 expected" }
  set grow [expr {round($macro_halo * $dbu) + $margin}]
  foreach row [spare_macro_rows] {
    foreach box $row {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  return $boxes
}

# a point that a cluster of the given half size may take: inside the core, clear of every keep-out
proc spare_point_free {x y half keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} { return 0 }
  }
  return 1
}

# the free point nearest to a target, searched on square rings one micron apart
proc spare_nearest_point {x y half keepouts {limit 60}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set radius 0} {$radius <= $limit} {incr radius} {
    set ring {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        if {max(abs($dx), abs($dy)) == $radius} { lappend ring [list [expr {$dx * $dx + $dy * $dy}] $dx $dy] }
      }
    }
    foreach point [lsort -integer -index 0 $ring] {
      lassign $point -> dx dy
      set px [expr {$x + $dx * $dbu}]
      set py [expr {$y + $dy * $dbu}]
      if {[spare_point_free $px $py $half $keepouts]} { return [list $px $py] }
    }
  }
  if {$limit < 60} { return {} }
  error "spares: no free point within 60 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# one cluster at a point: gates of the mix, flops on their domain's clock, a tie cell for every input
proc spare_cluster {name x y flops} {
  global spare_gates spare_flop_master spare_tie_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm L] connect $tie_net

  set cells [list $tie]
  foreach {master count} $spare_gates {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend cells $inst
    }
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach {clock count} $flops {
    set clock_net [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $spare_flop_master] spare_${name}_${clock}_flop_$index]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      lappend cells $inst
    }
  }

  # three rows of cells around the point, which detailed placement makes legal
  set rows 3
  set widths [lrepeat $rows 0]
  set placed [lrepeat $rows {}]
  foreach inst $cells {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset placed $row [concat [lindex $placed $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    set left [expr {$x - [lindex $widths $row] / 2}]
    set bottom [expr {$y + ($row - 1) * $row_height}]
    foreach inst [lindex $placed $row] {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }
  foreach inst $cells {
    if {[$inst getMaster] ne [$db findMaster $spare_flop_master]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts [format "spares: cluster %-12s at %6.2f %6.2f um, %d cells" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $cells]]
  return [llength $cells]
}

# an even spread over the standard-cell area: the middle band, the interface strips at both ends of each macro row
# and the channels between the macro pairs, each with points at most one pitch apart, or the nearest free point
# within half a pitch; each point as its cluster name and place
proc spare_spread_points {keepouts} {
  global spare_spread_pitch spare_cluster_half macro_halo spare_keepout_margin
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {round($spare_cluster_half * $dbu)}]
  set core [$block getCoreArea]
  set grow [expr {round($macro_halo * $dbu) + round($spare_keepout_margin * $dbu)}]
  lassign [spare_macro_rows] south north
  set extent {}
  foreach row [list $south $north] {
    lappend extent [list [expr {[lindex $row 0 0] - $grow}] [expr {[tcl::mathfunc::min {*}[lmap box $row { lindex $box 1 }]] - $grow}] \
      [expr {[lindex $row end 2] + $grow}] [expr {[tcl::mathfunc::max {*}[lmap box $row { lindex $box 3 }]] + $grow}]]
  }
  set areas [list [list band [$core xMin] [lindex $extent 0 3] [$core xMax] [lindex $extent 1 1]]]
  foreach row [list $south $north] box $extent side {south north} {
    set bottom [expr {max([$core yMin], [lindex $box 1])}]
    set top [expr {min([$core yMax], [lindex $box 3])}]
    lappend areas [list ${side}_west [$core xMin] $bottom [lindex $box 0] $top]
    lappend areas [list ${side}_east [lindex $box 2] $bottom [$core xMax] $top]
    set channel 0
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      if {[lindex $right 0] - [lindex $left 2] > 2 * $grow + 2 * $half} {
        lappend areas [list ${side}_channel_$channel [expr {[lindex $left 2] + $grow}] $bottom \
          [expr {[lindex $right 0] - $grow}] $top]
        incr channel
      }
    }
  }
  set pitch [expr {double($spare_spread_pitch) * $dbu}]
  set points {}
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
        set point [spare_nearest_point $x $y $half $keepouts [expr {$spare_spread_pitch / 2}]]
        if {[llength $point]} {
          lappend points [list ${name}_${column}_$row {*}$point]
        }
      }
    }
  }
  return $points
}

# Where the cells stand dense, detailed placement pushed spread clusters inserted after global placement into the
# keep-outs, so a configuration that sets spare_reserve_spread keeps each spread cluster's square, grown by that
# many um, free of cells through global placement, with a placement blockage that spare_insert removes.
proc spare_reserve {} {
  global spare_cluster_half spare_reserve_spread spare_reserved
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {round(($spare_cluster_half + $spare_reserve_spread) * $dbu)}]
  set spare_reserved {}
  foreach point [spare_spread_points [spare_keepouts]] {
    lassign $point name x y
    lappend spare_reserved [odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]]
  }
  puts "spares: [llength $spare_reserved] spread clusters reserved through global placement"
}

proc spare_insert {} {
  global spare_units spare_spread_pitch spare_cluster_half spare_spread_flops macro_halo spare_keepout_margin
  global spare_reserved
  if {[info exists spare_reserved]} {
    foreach blockage $spare_reserved { odb::dbBlockage_destroy $blockage }
    unset spare_reserved
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keepouts [spare_keepouts]
  set half [expr {round($spare_cluster_half * $dbu)}]
  set total 0
  set clusters 0

  # beside each unit's control registers, at their centroid or the nearest free point
  foreach unit $spare_units {
    lassign $unit name patterns flops
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
          break
        }
      }
    }
    if {![llength $xs]} { error "spares: no register matches the control registers of $name" }
    set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
    set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
    lassign [spare_nearest_point $x $y $half $keepouts] x y
    incr total [spare_cluster $name $x $y $flops]
    incr clusters
  }

  foreach point [spare_spread_points $keepouts] {
    incr total [spare_cluster {*}$point $spare_spread_flops]
    incr clusters
  }
  puts "spares: $clusters clusters, $total cells"

  # cells that a configuration holds where they were put, through legalization
  if {[info exists ::hold_in_place]} {
    set insts {}
    foreach inst [$block getInsts] {
      if {"spares" in $::hold_in_place && [string match spare_* [$inst getName]]} { lappend insts $inst }
    }
    if {"gates" in $::hold_in_place} {
      set insts [concat $insts [macro_clock_gate_insts]]
    }
    fix_on_rows $insts
  }
}

# spares that stand in a keep-out, by their cells' boxes
proc spare_intruders {} {
  set keepouts [spare_keepouts]
  set intruders {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set cell [$inst getBBox]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend intruders $inst
        break
      }
    }
  }
  return $intruders
}

# After each legalization: the legalizer knows the macros' halos but not the spares' wider keep-outs, and where the
# cells stand dense it moved a spare a few um, across the margin. Each spare found in a keep-out is set on the free
# sites nearest to it outside every keep-out and fixed there, so that no later legalization moves it, and the
# other cells are legalized round it. Where no spare stands in a keep-out, nothing changes.
proc spare_keep_clear {stage} {
  set intruders [spare_intruders]
  if {![llength $intruders]} {
    puts "spares: $stage, none in a keep-out"
    return
  }
  puts "spares: $stage, [llength $intruders] in a keep-out: [lmap inst $intruders { $inst getName }]"
  fix_on_rows $intruders
  detailed_placement
  set left [spare_intruders]
  if {[llength $left]} { error "spares: $stage, still in a keep-out: [lmap inst $left { $inst getName }]" }
  foreach inst $intruders {
    puts [format "spares: %s moved out of the keep-outs to %.3f %.3f um and fixed" [$inst getName] \
      {*}[lmap v [$inst getLocation] { expr {double($v) / [[ord::get_db_tech] getDbUnitsPerMicron]} }]]
  }
}

# cells set on the free sites of the rows nearest to them, past the taps, the M3 straps and the spares' keep-outs,
# and fixed, so that legalization moves the other cells round them
proc fix_on_rows {insts} {
  set block [ord::get_db_block]

  # row segments, the spans that each row has taken (fixed cells, and the M3 straps, from under which the placer
  # keeps cells with M2 shapes), and the spares' keep-outs
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] $row]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    dict lappend taken [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3"} continue
        foreach segment $segments {
          lassign $segment y x0 x1 row
          if {[$wire yMin] < $y + [[$row getSite] getHeight] && [$wire yMax] > $y} {
            dict lappend taken $y [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }
  }

  set keepouts [dict create]
  foreach box [spare_keepouts] {
    lassign $box low bottom high top
    foreach segment $segments {
      lassign $segment y x0 x1 row
      if {$bottom < $y + [[$row getSite] getHeight] && $top > $y} { dict lappend keepouts $y [list $low $high] }
    }
  }

  # each group in the segment nearest to it that holds its middle
  set rows_of_cells [dict create]
  foreach inst $insts {
    dict lappend rows_of_cells [lindex [$inst getLocation] 1] $inst
  }
  # groups that share a row, split where the cells stand apart
  set gap [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set groups {}
  dict for {y insts} $rows_of_cells {
    set group {}
    set last ""
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts] {
      set x [lindex [$inst getLocation] 0]
      if {$last ne "" && $x - $last > $gap} {
        lappend groups [list $y $group]
        set group {}
      }
      lappend group $inst
      set last [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend groups [list $y $group]
  }
  set moved 0
  foreach entry $groups {
    lassign $entry y insts
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set candidates {}
    foreach segment $segments {
      lassign $segment row_y x0 x1 row
      if {$middle >= $x0 && $middle <= $x1} { lappend candidates [list [expr {abs($row_y - $y)}] $segment] }
    }
    # widest first, each on the free sites nearest to it over the nearest ten rows
    set insts [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $insts]
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 9]
    foreach inst $insts {
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach candidate $candidates {
        lassign $candidate distance segment
        lassign $segment row_y x0 x1 row
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        if {[string match spare_* [$inst getName]] && [dict exists $keepouts $row_y]} {
          set spans [concat $spans [dict get $keepouts $row_y]]
        }
        set target [expr {$x0 + max(0, round(double([lindex [$inst getLocation] 0] - $x0) / $site)) * $site}]
        for {set step 0} {$step < 200} {incr step} {
          if {$best ne "" && $distance + $step * $site >= [lindex $best 0]} break
          set found ""
          foreach x [list [expr {$target - $step * $site}] [expr {$target + $step * $site}]] {
            if {$found ne "" || $x < $x0 || $x + $width > $x1} continue
            set clear 1
            foreach span $spans {
              lassign $span low high
              if {$x < $high && $x + $width > $low} { set clear 0; break }
            }
            if {$clear} { set found $x }
          }
          if {$found ne ""} {
            set best [list [expr {$distance + $step * $site}] $found $row_y $row]
            break
          }
        }
      }
      if {$best eq ""} { error "rows: [$inst getName] finds no free sites in the ten rows nearest to it" }
      lassign $best cost x row_y row
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      incr moved
    }
  }
  puts "rows: $moved cells set on their rows and fixed"
}
