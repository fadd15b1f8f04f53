set failures 0
proc result {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc stop {message} {
  puts "FAIL clock_inputs                   $message"
  exit 1
}

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_CORNER CLOCK_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
  if {![file readable $::env($name)]} { stop "$name $::env($name) is not readable" }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {SS slow TT typical FF fast} $corner]} { stop "corner $corner is not SS, TT or FF" }
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ne "placement" && ![file readable $parasitics]} { stop "parasitics $parasitics are not readable" }

# targets
set insertion_limit 350.0
set skew_limit 80.0
set macro_spread_limit 30.0
set macro_clock_pins 40

# libraries of the corner, as the flow names them, and the register file's typical view
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file readable $library]} { stop "library $library is missing" }
  read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} { stop "$::env(CLOCK_DEF) holds no design" }

# constraints as sign-off reads them, the macro derate by the corner's role
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  # a SPEF from another run of the layout leaves nets without parasitics, with warnings only
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no parasitic annotation report"
  }
  # input ports that drive nothing (unread address bits) and cell outputs that drive nothing (the spare gates)
  # have no net to extract
  set unloaded 0
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    }
  }
  with_output_to_variable listed { report_parasitic_annotation -report_unannotated }
  set section ""
  foreach line [split $listed \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section drivers
    } elseif {[regexp {^Found} $line]} {
      set section ""
    } elseif {$section eq "drivers" && [string match */* [set name [string trim $line]]]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded
      }
    }
  }
  if {$unannotated > $unloaded} {
    stop "[expr {$unannotated - $unloaded}] loaded drivers have no parasitics in $parasitics"
  }
}

# a proposed change to the design, to see what the targets make of it
if {[info exists ::env(CLOCK_CHANGES)] && $::env(CLOCK_CHANGES) ne ""} {
  source $::env(CLOCK_CHANGES)
}
sta::find_timing

# late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc span {times} {
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# a tree has buffers between the clock port and every sink
proc port_sinks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} { incr sinks }
  }
  return $sinks
}

set total_macro_pins 0
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} { stop "the constraints define no clock $clock" }
  set direct [port_sinks $clock]
  if {$direct} {
    result "${corner}_${clock}_tree" 0 "no clock tree: the port drives $direct registers, gates or macros directly"
    continue
  }

  set registers {}
  set macros {}
  set missing {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL"} { stop "[get_full_name $cell] has no LEF master" }
    if {[string match ICG* [$master getName]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set time [arrival $pin]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
      } elseif {[$master isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
  }
  if {![llength $registers] || [llength $missing]} {
    result "${corner}_${clock}_tree" 0 "[llength $registers] register clock pins timed, [llength $missing] without an arrival [lrange $missing 0 1]"
    continue
  }
  set sinks [concat $registers $macros]
  lassign [span $sinks] earliest latest
  lassign [span $registers] register_earliest register_latest
  set detail [format "registers %d at %.1f .. %.1f ps" [llength $registers] $register_earliest $register_latest]
  if {[llength $macros]} {
    lassign [span $macros] macro_earliest macro_latest
    append detail [format ", macro pins %d at %.1f .. %.1f ps" [llength $macros] $macro_earliest $macro_latest]
  }
  result "${corner}_${clock}_insertion" [expr {$latest < $insertion_limit}] \
    [format "%.1f ps, limit %.0f, %s" $latest $insertion_limit $detail]
  result "${corner}_${clock}_skew" [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps over all sinks, registers alone %.1f, limit %.0f" [expr {$latest - $earliest}] \
      [expr {$register_latest - $register_earliest}] $skew_limit]
  if {[llength $macros]} {
    set spread [expr {$macro_latest - $macro_earliest}]
    result "${corner}_${clock}_macro_spread" [expr {[llength $macros] == $macro_clock_pins && $spread <= $macro_spread_limit}] \
      [format "%.1f ps over %d of %d macro clock pins, limit %.0f" $spread [llength $macros] $macro_clock_pins \
        $macro_spread_limit]
    incr total_macro_pins [llength $macros]
  }
}
if {$total_macro_pins != $macro_clock_pins} {
  result "${corner}_macro_pins" 0 "$total_macro_pins macro clock pins found, $macro_clock_pins expected"
}

exit [expr {$failures ? 1 : 0}]
