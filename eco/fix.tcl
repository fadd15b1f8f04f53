source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FIX_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# plan: gates of the mapped cones, their leaves in the frozen layout, the registers that they feed
set gates {}
set leaves {}
set targets {}
set channel [open $::env(FIX_PLAN)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    gate { lappend gates [lrange $line 1 end] }
    leaf { lappend leaves [lrange $line 1 end] }
    target { lappend targets [lrange $line 1 end] }
    "" {}
    default { error "fix: unread plan line: $line" }
  }
}
close $channel

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# the clock port whose tree reaches a pin, through the tree's buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# a spare is free when every input sits on its own cluster's tie net and its output drives nothing
proc spare_tie_net {inst} {
  global spare_flop_master
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq $spare_flop_master && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {[regexp {^spare_(.+)_tie_lo$} [$net getName] -> cluster] && [string match spare_${cluster}_* [$inst getName]]} {
      return $net
    }
  }
  return ""
}

proc spare_free {inst} {
  global spare_flop_master
  set tie [spare_tie_net $inst]
  if {$tie eq "" || $tie eq "NULL"} { return 0 }
  set flop [expr {[[$inst getMaster] getName] eq $spare_flop_master}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$flop} {
      if {$pin eq "D" && [$iterm getNet] ne $tie} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne $tie} { return 0 }
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
  }
  return 1
}

proc cluster_of {inst} {
  global tie_of
  regexp {^spare_(.+)_tie_lo$} [$tie_of($inst) getName] -> cluster
  return $cluster
}

# free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
    set tie_of($inst) [spare_tie_net $inst]
  }
}

# what the cones need against what is free, before anything is changed
set needed [dict create]
foreach gate $gates {
  dict incr needed [lindex $gate 1]
}
foreach target $targets {
  lassign $target signal register pin kind clock
  if {$kind eq "new"} { dict incr needed "$spare_flop_master on $clock" }
}
set missing {}
dict for {master count} $needed {
  if {[regexp {^(\S+) on (\S+)$} $master -> flop_master clock]} {
    set have [llength [lsearch -all -inline -exact [lmap inst [dict get $free $flop_master] { clock_port [$inst findITerm CLK] }] $clock]]
  } else {
    set have [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  }
  if {$have < $count} { lappend missing "[expr {$count - $have}] $master (needs $count, $have free)" }
}
if {[llength $missing]} {
  puts "fix: the spares cannot make the fix, missing: [join $missing {; }]"
  exit 1
}

# leaves: register outputs by name, ports through their input buffers, the new registers after their mapping
set leaf_net [dict create]
set leaf_points {}
set pending {}
foreach leaf $leaves {
  lassign $leaf signal kind name pin
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend pending $leaf
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "fix: $name/$pin has no net" }
    dict set leaf_net $signal $net
    lappend leaf_points [center $inst]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "fix: no port $name" }
    dict set leaf_net $signal [$bterm getNet]
  }
}
foreach target $targets {
  lassign $target signal register pin kind
  if {$kind eq "changed"} {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "fix: no register $register in the layout" }
    lappend leaf_points [center $inst]
  }
}
set middle [centroid $leaf_points]

# highest routing level of a net's wiring
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { set level [expr {max($level, [$layer getRoutingLevel])}] }
  }
  return $level
}
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(FIX_ROUTE_LAYERS) -] end]] getRoutingLevel]

# a port's copies behind its buffers, so that a new load joins a buffered copy nearest to the cone, never the port
# Copies wired above the layers that the fix routes on are passed over, since routing them again would change
# those masks too.
foreach leaf $leaves {
  lassign $leaf signal kind name
  if {$kind ne "port"} continue
  set copies {}
  set front [list [dict get $leaf_net $signal]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend copies [list [$out getNet] [center $inst]]
          lappend front [$out getNet]
        }
      }
    }
  }
  set low [lsearch -all -inline -index 2 -integer -exact [lmap copy $copies {
    list {*}$copy [expr {[wire_level [lindex $copy 0]] <= $top_level}]
  }] 1]
  if {[llength $low]} {
    set copies $low
  } elseif {[llength $copies]} {
    puts "fix: note: every copy of port $name is wired above $::env(FIX_ROUTE_LAYERS)"
  }
  if {![llength $copies]} { error "fix: port $name has no input buffer to take a new load" }
  # Each micron of distance costs as much as one pin of the copy, since a copy's whole net is routed again and a
  # large net would change more layers than a short new branch.
  set best [lindex [lsort -integer -index 0 [lmap copy $copies {
    set net [lindex $copy 0]
    list [expr {[distance [lindex $copy 1] $middle] / $dbu + [llength [$net getITerms]]}] $net
  }]] 0 1]
  dict set leaf_net $signal $best
}

# nearest free spare of a master to a point, taken from the free list
proc take_spare {master point {clock ""}} {
  upvar free free
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    if {$clock ne "" && [clock_port [$inst findITerm CLK]] ne $clock} continue
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

set record {}
set changed_nets [dict create]
proc touch {net} {
  upvar changed_nets changed_nets
  dict set changed_nets [$net getName] 1
}

# new registers on spare flops of their own clock, nearest to what they read and feed
set signal_net [dict create]
foreach target $targets {
  lassign $target signal register pin kind clock
  if {$kind ne "new"} continue
  set flop [take_spare $spare_flop_master $middle $clock]
  lappend record [list register $register [$flop getName] $spare_flop_master [cluster_of $flop] $clock]
  foreach leaf $pending {
    lassign $leaf leaf_signal leaf_kind name leaf_pin
    if {$name eq $register} {
      set net [[$flop findITerm $leaf_pin] getNet]
      if {$net eq "NULL"} { error "fix: [$flop getName]/$leaf_pin has no net" }
      dict set leaf_net $leaf_signal $net
    }
  }
  dict set new_register $register $flop
}
foreach leaf $pending {
  if {![dict exists $leaf_net [lindex $leaf 0]]} { error "fix: leaf [lindex $leaf 2] is neither in the layout nor new" }
}

# gates: each spare off its tie net and onto the cone
set count 0
set driven [dict create]
foreach gate $gates {
  lassign $gate index master inputs output_pin output_signal
  set inst [take_spare $master $middle]
  touch $tie_of($inst)
  foreach {pin signal} $inputs {
    if {[dict exists $leaf_net $signal]} {
      set net [dict get $leaf_net $signal]
    } elseif {[dict exists $signal_net $signal]} {
      set net [dict get $signal_net $signal]
    } else {
      set net [odb::dbNet_create $block fix_net_[incr count]]
      dict set signal_net $signal $net
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  if {[dict exists $driven $output_signal]} { error "fix: $output_signal of the plan has two drivers" }
  dict set driven $output_signal 1
  if {[dict exists $signal_net $output_signal]} {
    set net [dict get $signal_net $output_signal]
  } else {
    set net [odb::dbNet_create $block fix_net_[incr count]]
    dict set signal_net $output_signal $net
  }
  set iterm [$inst findITerm $output_pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $iterm connect $net
  touch $net
  lappend record [list gate $index [$inst getName] $master [cluster_of $inst] [$net getName]]
}

# the registers' data inputs onto the cones
foreach target $targets {
  lassign $target signal register pin kind
  if {![dict exists $signal_net $signal]} { error "fix: the cone of $register drives nothing" }
  set inst [expr {$kind eq "new" ? [dict get $new_register $register] : [$block findInst $register]}]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect [dict get $signal_net $signal]
  touch [dict get $signal_net $signal]
}

# nothing left open: every cone net has a driver and a load
foreach signal [dict keys $signal_net] {
  set net [dict get $signal_net $signal]
  if {[llength [$net getITerms]] < 2} { error "fix: net [$net getName] of the cone is left open" }
}

write_def $::env(FIX_PATCHED)
set channel [open $::env(FIX_NETS) w]
# removed nets stay on the list, so that the splice drops them
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel $name
}
close $channel
set channel [open $::env(FIX_RECORD) w]
foreach line $record {
  puts $channel [join $line \t]
  puts "fix: [join $line { }]"
}
close $channel
puts "fix: [llength $gates] spare gates and [llength [lsearch -all -index 0 $record register]] spare flops used,\
  [dict size $changed_nets] nets changed"
