# A pin plan of another die, moved onto this one: each pin keeps its side, layer, box size and order along its
# edge. The refill buses on the north and south edges are scaled with the die width, so that each stays in its
# third. The west and east pins are scaled from the plan's middle band onto this one, so that they stay beside
# the band. Each pin is then set on a track of its layer, at least two tracks from the last pin on that layer,
# past the last pin on any layer, and clear of the supply straps that reach the die edge.
proc move_pin_plan {plan plan_die} {
  global core_margin macro_height
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [$die xMax]
  set die_height [$die yMax]
  lassign $plan_die plan_width plan_height
  set plan_width [expr {round($plan_width * $dbu)}]
  set plan_height [expr {round($plan_height * $dbu)}]
  set scale [expr {double($die_width) / $plan_width}]
  set margin [expr {round(($core_margin + $macro_height) * $dbu)}]
  set band_scale [expr {double($die_height - 2 * $margin) / ($plan_height - 2 * $margin)}]

  # straps that reach the die edge, by layer, as keep-out ranges along the edge
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        set clearance [expr {round([$layer getPitch] * 1.5)}]
        if {[$wire yMin] <= 0 || [$wire yMax] >= $die_height} {
          dict lappend straps [$layer getName],ns [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
        if {[$wire xMin] <= 0 || [$wire xMax] >= $die_width} {
          dict lappend straps [$layer getName],we [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }

  # each pin's side, target centre along its edge and half length
  set sides {west {} east {} south {} north {}}
  foreach entry $plan {
    lassign $entry name layer x0 y0 x1 y1 status
    if {$x0 == 0} {
      set side west
    } elseif {$x1 == $plan_width} {
      set side east
    } elseif {$y0 == 0} {
      set side south
    } elseif {$y1 == $plan_height} {
      set side north
    } else {
      error "pin plan: $name is on no edge of the plan's die"
    }
    if {$side in {south north}} {
      set centre [expr {($x0 + $x1) / 2.0}]
      set target [expr {$centre * $scale}]
    } else {
      set centre [expr {($y0 + $y1) / 2.0}]
      set target [expr {$margin + ($centre - $margin) * $band_scale}]
    }
    dict lappend sides $side [list $target $centre $entry]
  }

  set moved {}
  set largest 0
  dict for {side pins} $sides {
    set axis [expr {$side in {south north} ? "ns" : "we"}]
    set limit [expr {$axis eq "ns" ? $die_width : $die_height}]

    # forward, each past the last pin and two tracks past the last on its layer
    set placed {}
    set last -1
    set last_on {}
    foreach pin [lsort -real -index 1 $pins] {
      lassign $pin target centre entry
      lassign $entry name layer x0 y0 x1 y1 status
      set half [expr {$axis eq "ns" ? ($x1 - $x0) / 2 : ($y1 - $y0) / 2}]
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      lassign [expr {$axis eq "ns" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
      set low [expr {max($target, $last + 1)}]
      if {[dict exists $last_on $layer]} {
        set low [expr {max($low, [dict get $last_on $layer] + 2 * $step)}]
      }
      set track [pin_track $origin $step $half $low 1 [pin_straps $straps $layer,$axis]]
      # a refill pin stays inside the third of the edge that its scaled place is in
      set bound [expr {$limit - $half}]
      if {$axis eq "ns"} {
        set third [expr {min(2, int(floor($target * 3.0 / $die_width)))}]
        set bound [expr {int(floor(($third + 1) * $die_width / 3.0)) - $half}]
      }
      lappend placed [list $track $bound $half $origin $step $layer $target $entry]
      set last $track
      dict set last_on $layer $track
    }

    # backward, where a pin ran past its bound, each before the next pin and two tracks before the next on its layer
    set next ""
    set next_on {}
    for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $placed $index] track bound half origin step layer target entry
      set high $bound
      if {$next ne ""} { set high [expr {min($high, $next - 1)}] }
      if {[dict exists $next_on $layer]} { set high [expr {min($high, [dict get $next_on $layer] - 2 * $step)}] }
      if {$track > $high} {
        set track [pin_track $origin $step $half $high -1 [pin_straps $straps $layer,$axis]]
        lset placed $index 0 $track
      }
      set next $track
      dict set next_on $layer $track
    }

    foreach pin $placed {
      lassign $pin track bound half origin step layer target entry
      lassign $entry name layer x0 y0 x1 y1 status
      if {$track - $half < 0 || $track + $half > $limit} { error "pin plan: $name runs past the $side edge's end" }
      set largest [expr {max($largest, abs($track - $target))}]
      switch $side {
        west { set box [list 0 [expr {$track - $half}] [expr {$x1 - $x0}] [expr {$track + $half}]] }
        east { set box [list [expr {$die_width - ($x1 - $x0)}] [expr {$track - $half}] $die_width [expr {$track + $half}]] }
        south { set box [list [expr {$track - $half}] 0 [expr {$track + $half}] [expr {$y1 - $y0}]] }
        north { set box [list [expr {$track - $half}] [expr {$die_height - ($y1 - $y0)}] [expr {$track + $half}] $die_height] }
      }
      lappend moved [list $name $layer {*}$box $status]
    }
  }
  puts [format "pins: %d moved from a %.2f x %.2f um die, each at most %.3f um from its scaled place" \
    [llength $moved] [expr {double($plan_width) / $dbu}] [expr {double($plan_height) / $dbu}] \
    [expr {double($largest) / $dbu}]]
  return $moved
}

proc pin_straps {straps key} {
  return [expr {[dict exists $straps $key] ? [dict get $straps $key] : {}}]
}

# the first track at or past a place, upward or downward, whose pin keeps clear of the straps
proc pin_track {origin step half place direction ranges} {
  set steps [expr {($place - $origin) / double($step)}]
  set track [expr {$origin + int($direction > 0 ? ceil($steps) : floor($steps)) * $step}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach range $ranges {
      lassign $range from to
      if {$track + $half > $from && $track - $half < $to} {
        set edge [expr {$direction > 0 ? $to + $half : $from - $half}]
        set steps [expr {($edge - $origin) / double($step)}]
        set track [expr {$origin + int($direction > 0 ? ceil($steps) : floor($steps)) * $step}]
        set clear 0
      }
    }
  }
  return $track
}
