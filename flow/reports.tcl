# timing by path group at each corner
proc report_groups {file} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach group {L1 L2 clk ring_clk ports {path delay}} {
      foreach {side order} {max slack min slack} {
        set paths [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set total 0.0
        foreach path $paths {
          set total [expr {$total + min(0.0, [get_property $path slack])}]
        }
        set worst [lindex $paths 0]
        set line [format "%-5s %-10s %-5s wns %8.1f ps  tns %10.1f ps  endpoints %6d  worst %s -> %s" $corner $group \
          [dict get {max setup min hold} $side] [get_property $worst slack] $total [llength $paths] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        puts $line
        puts $channel $line
      }
    }
  }
  close $channel
}

proc clock_arrival_mid {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# latency at register clock pins by corner, midway between early and late, macros apart
proc report_clock_figures {file {macro_spread_limit ""}} {
  set channel [open $file w]
  set faults 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {[string match ICG* $master]} continue
      if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        foreach macro_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
          if {[sta::is_clock $macro_pin]} { lappend macros $macro_pin }
        }
      } else {
        lappend registers $pin
      }
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set times {}
      foreach pin $registers {
        set time [clock_arrival_mid $pin $corner $name]
        if {$time ne ""} { lappend times $time }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-5s %-9s registers %5d  latency %6.1f .. %6.1f ps  mean %6.1f  skew %5.1f" $corner $name \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      if {[llength $macros]} {
        set times [lmap pin $macros { clock_arrival_mid $pin $corner $name }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        append line [format "  macro pins %d at %6.1f .. %6.1f ps  spread %5.1f" [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
        if {$macro_spread_limit ne "" && $spread > $macro_spread_limit} { incr faults }
      }
      puts $line
      puts $channel $line
    }
  }
  close $channel
  if {$faults} { error "macro clock pins spread over $macro_spread_limit ps" }
}

# cells by kind
proc report_cell_counts {file} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
    } else {
      dict incr counts placed
      if {[string match clkbuf* [$inst getName]]} {
        dict incr counts clock_buffers
      }
      if {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
      }
    }
  }
  set channel [open $file w]
  dict for {kind count} $counts {
    puts $channel "$kind $count"
  }
  close $channel
  puts "cells: $counts"
}
