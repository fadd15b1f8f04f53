source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set report [open $views/check.rpt.new w]
set faults 0

proc result {name ok detail} {
  global report faults
  if {!$ok} { incr faults }
  set line [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
}

# netlist linked against the kit's cells and the register file
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set cells [get_cells *]
set macros [get_cells -filter "ref_name == $macro_master" *]
result netlist [expr {[llength $ports] > 0 && [llength $macros] == 20}] \
  "[llength $ports] ports, [llength $cells] cells, [llength $macros] register files"

# parasitics of each corner on that netlist
foreach corner $corners {
  read_spef $views/spef/${design}_$corner.spef
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing -1
  set unloaded 0
  set found -1
  set partial -1
  set names {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
      set section names
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section ""
    } elseif {$section eq "names" && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {$found >= 0 && $partial >= 0 && [llength $names] == $found} {
    # a driver that nothing loads has no wire, so its net has no parasitics to write (the spare gates' outputs)
    set missing $partial
    foreach name $names {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded
      } else {
        incr missing
      }
    }
  }
  result spef_$corner [expr {$missing == 0}] "$missing nets without parasitics, $unloaded unloaded outputs without wires"
}

# functional constraints as written after the tree, on that netlist at the slow corner
read_sdc $views/sdc/${design}_func_routed.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set propagated [llength [lsearch -all [lmap clock [all_clocks] { $clock is_propagated }] 1]]
set slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
result sdc [expr {$clocks eq {clk ring_clk} && $propagated == 2}] \
  "clocks $clocks propagated, worst setup slack $slack ps on the router's parasitics, not judged"

# minimum period of clk, register to register, from the timer on the slow parasitics
read_spef $views/spef/${design}_SS.spef
set timer_period [format %.2f [expr {[sta::find_clk_min_period [sta::find_clock clk] 0] * 1e12}]]

# every handed-over constraint file, read alone without the sign-off installation
foreach name $::env(VIEW_SDC_NAMES) {
  set file $views/standalone/$name.rpt
  if {[file readable $file]} {
    set channel [open $file]
    set line [string trim [read $channel]]
    close $channel
    result standalone [regexp {clocks .*clk} $line] $line
  } else {
    result standalone 0 "$name was not read without the sign-off installation"
  }
}

# netlist with supplies
set channel [open $views/${design}_power.v]
set text [read $channel]
close $channel
set supplied [regexp -all {\.VDD\(VDD\)} $text]
result netlist_power [expr {$supplied >= [llength $cells] && [regexp {inout VDD;} $text] && [regexp {inout VSS;} $text]}] \
  "$supplied cells on VDD, fill and taps included"

# abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
result lef_block [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] \
  "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
set pins {}
set supplies {}
set layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies [$mterm getName] [[$box getTechLayer] getName]
      }
    }
  } else {
    lappend pins [$mterm getName]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict incr layers [[$box getTechLayer] getName]
  }
}
set pins [lsort $pins]
result lef_pins [expr {$pins eq $ports}] "[llength $pins] signal pins, by layer $layers"
set supply_layers [lsort -unique [concat {*}[dict values $supplies]]]
result lef_supplies [expr {[lsort [dict keys $supplies]] eq {VDD VSS} && $supply_layers eq $supply_pin_layer}] \
  "[dict keys $supplies] on $supply_layers, [llength [dict get $supplies VDD]] and [llength [dict get $supplies VSS]] shapes"
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $blocked} continue; set layer }]
result lef_obstruction [expr {![llength $open_layers]}] "blocked $blocked"

# timing models, one a corner, against the netlist's ports
set min_periods {}
foreach corner $corners {
  read_liberty $views/lib/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  set model_pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} { lappend model_pins [get_name $pin] }
  }
  set model_pins [lsort $model_pins]
  set channel [open $views/lib/${design}_$corner.lib]
  set text [read $channel]
  close $channel
  set period 0
  regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> period
  lappend min_periods $period
  result liberty_$corner [expr {$model_pins eq $ports}] "[llength $model_pins] pins, clk minimum period $period ps"
}
# the slow model's arc must be the period that the layout meets, within 3 ps
set slow_period [lindex $min_periods [lsearch $corners SS]]
result liberty_period [expr {$slow_period > 0 && abs($slow_period - $timer_period) <= 3.0}] \
  "SS model $slow_period ps, timer $timer_period ps on the routed netlist and parasitics"
# each model must hold its own corner's delays, slow to fast
result liberty_order [expr {[lsort -real -decreasing $min_periods] eq $min_periods && \
  [llength [lsort -unique $min_periods]] == [llength $corners]}] "$corners at $min_periods ps"

# layout by KLayout
set gds [exec python3 -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
print(" ".join(cell.name for cell in top), top[0].dbbox().width(), top[0].dbbox().height())
} $views/$design.gds]
lassign $gds top width height
result gds [expr {[llength $gds] == 3 && $top eq $design && \
  $width * 1000 == [$master getWidth] && $height * 1000 == [$master getHeight]}] "top cell $top, $width x $height um"

close $report
if {$faults} {
  puts "views: $faults faults"
  exit 1
}
file rename -force $views/check.rpt.new $views/check.rpt
