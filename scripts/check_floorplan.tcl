set failures 0
set checks 0
proc result {name ok detail} {
  global failures checks
  incr checks
  if {!$ok} { incr failures }
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc stop {message} {
  puts "FAIL inputs                 $message"
  exit 1
}

foreach name {FLOORPLAN_SETTINGS FLOORPLAN_DEF PLACED_DEF SCAN_CHAINS FLOORPLAN_EXIT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    if {$name ne "FLOORPLAN_EXIT"} { stop "$name is not given or not readable" }
  }
}
# the third of the south edge that the refill exit must take: the base's western, or the eastern of the ECO
# revision's final interface
if {![info exists ::env(FLOORPLAN_EXIT)] || $::env(FLOORPLAN_EXIT) ni {west east}} {
  stop "FLOORPLAN_EXIT is not given as west or east"
}

# settings, each of which the checks need
source $::env(FLOORPLAN_SETTINGS)
foreach name {utilization macro_master macro_halo signal_layers clock_layers pin_layers_horizontal
  pin_layers_vertical supply_pin_layer scan_chains scan_ring_chain north_row south_row} {
  if {![info exists $name]} { stop "setting $name is missing from $::env(FLOORPLAN_SETTINGS)" }
}

# targets
# The floorplan rounds the core to whole rows and sites, which moves utilization by less than 0.1 point.
# Placement adds scan twins, taps and repair buffers, and past 65% legalization starts to cost timing.
# A smaller outline gives its own two targets through the environment.
set utilization_target 0.53
set utilization_tolerance 0.005
set placed_utilization_limit 0.65
foreach {name variable} {FLOORPLAN_UTILIZATION utilization_target FLOORPLAN_PLACED_LIMIT placed_utilization_limit} {
  if {![info exists ::env($name)] || $::env($name) eq ""} continue
  if {![string is double -strict $::env($name)] || $::env($name) <= 0 || $::env($name) >= 1} {
    stop "$name is $::env($name), not a fraction"
  }
  set $variable $::env($name)
}
set top_layer 7
set chain_count 8
set ring_chain 7

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { return 99 }
  return $number
}

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

# utilization of the floorplan, synthesized cells and macros over the rows, read from the DEF's text
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(FLOORPLAN_DEF)]
set section ""
set def_units 0
set cell_area 0.0
set rows {}
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> site x y count step]} {
    lappend rows [list $x $y [expr {$x + $count * $step}]]
  }
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} continue
  if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { stop "$master_name of $name has no LEF" }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $channel
if {!$def_units || ![llength $rows]} { stop "$::env(FLOORPLAN_DEF) has no units or rows" }
foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_height [expr {double([$row_site getHeight]) / $dbu * $def_units}]
set x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] + $site_height}]
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / double($def_units) / $def_units}]
set floorplan_utilization [expr {$cell_area / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) < 1e-6
    && abs($floorplan_utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "floorplan %.1f%%, setting %.1f%%, target %.1f%% +- %.1f" [expr {100 * $floorplan_utilization}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getRows]] || ![llength [$block getInsts]] || ![llength [$block getBTerms]]} {
  stop "$::env(PLACED_DEF) has no rows, components or pins"
}

# a proposed change to the placed design, to see what the targets make of it
if {[info exists ::env(FLOORPLAN_CHANGES)] && $::env(FLOORPLAN_CHANGES) ne ""} {
  source $::env(FLOORPLAN_CHANGES)
}
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_utilization [expr {[instance_area $block] / [box_area $core]}]
result placed_utilization [expr {$placed_utilization <= $placed_utilization_limit}] \
  [format "%.1f%% with scan flops and repair buffers, limit %.0f%%" [expr {100 * $placed_utilization}] \
    [expr {100 * $placed_utilization_limit}]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 20}] "[llength $macros] of 20"

# keep-out: a placement blockage at least one halo wide around each macro, and once the cells are legal,
# none of them within it
set halo [expr {round($macro_halo * $dbu)}]
set uncovered {}
foreach macro $macros {
  set box [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
  }
  if {!$covered} { lappend uncovered [$macro getName] }
}
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} { set legal 0; break }
}
set intruders {}
if {$legal} {
  foreach macro $macros {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
          && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
        lappend intruders [$inst getName]
      }
    }
  }
}
result macro_keepout [expr {![llength $uncovered] && ![llength $intruders]}] \
  [expr {$legal ? "[llength $uncovered] macros without a $macro_halo um keep-out [lrange $uncovered 0 1], [llength $intruders] cells within it [lrange $intruders 0 1]"
    : "[llength $uncovered] macros without a $macro_halo um keep-out [lrange $uncovered 0 1], cells not legal yet and judged after detailed placement"}]

# rows: ten macros flush north, ten flush south, each in back-to-back pairs with pins outward
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $middle ? "west" : "east"}]
}

set flush [expr {round(0.05 * $dbu)}]
foreach row {north south} pattern_list [list $north_row $south_row] {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {$row eq "north" && [$core yMax] - [$box yMax] <= $flush} { lappend members [list [$box xMin] $inst] }
    if {$row eq "south" && [$box yMin] - [$core yMin] <= $flush} { lappend members [list [$box xMin] $inst] }
  }
  set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
  result ${row}_row_flush [expr {[llength $members] == 10}] "[llength $members] of 10 macros flush with the $row core edge"

  set faults {}
  for {set position 0} {$position + 1 < [llength $members]} {incr position 2} {
    set west [lindex $members $position]
    set east [lindex $members [expr {$position + 1}]]
    if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} { lappend faults "[$west getName] and [$east getName] do not abut" }
    if {[pin_side $west] ne "west" || [pin_side $east] ne "east"} { lappend faults "pair [$west getName] faces inward" }
  }
  result ${row}_row_pairs [expr {[llength $members] == 10 && ![llength $faults]}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "5 back-to-back pairs, pins outward"}]

  # table order west to east, and the pattern and result tables nearest the centre
  set expected [lmap slot $pattern_list { string trim [lindex $slot 0] * }]
  set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set table_distance 0
  set history_distance 1e12
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
    if {[string match *gen_lht* [$inst getName]]} {
      set history_distance [expr {min($history_distance, $distance)}]
    } else {
      set table_distance [expr {max($table_distance, $distance)}]
    }
  }
  set kinds [lmap inst $members { lindex [regexp -inline {gen_([a-z]+)} [$inst getName]] 1 }]
  result ${row}_row_order [expr {$kinds eq $expected && $table_distance < $history_distance}] \
    "[join $kinds { }] west to east"
}

# pins by side, and the refill buses in bit order within their thirds
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set sides {
  west {clk rst_n fetch_* redirect_* pred_*}
  east {retire_* ring_* scan_*}
  north {refill_in*}
  south {refill_out*}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  if {$wanted eq "" || [pin_edge $bterm] ne $wanted} { lappend misplaced "$name on [pin_edge $bterm]" }
}
result pin_sides [expr {![llength $misplaced] && ![llength $unplaced]}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $unplaced] unplaced"

proc check_bus {bus width first last} {
  global block die
  set die_width [expr {double([$die dx])}]
  set previous -1
  set faults {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} { lappend faults "$bus\[$bit\] missing"; continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$x <= $previous} { lappend faults "$bus\[$bit\] out of order" }
    if {$x < $first * $die_width || $x > $last * $die_width} { lappend faults "$bus\[$bit\] outside its third" }
    set previous $x
  }
  return $faults
}
set faults [check_bus refill_in 552 [expr {1 / 3.0}] [expr {2 / 3.0}]]
result refill_in_order [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 1], wanted north middle third"
if {$::env(FLOORPLAN_EXIT) eq "east"} {
  set faults [check_bus refill_out 552 [expr {2 / 3.0}] 1.0]
} else {
  set faults [check_bus refill_out 552 0.0 [expr {1 / 3.0}]]
}
result refill_out_order [expr {![llength $faults]}] \
  "[llength $faults] faults [lrange $faults 0 1], wanted south $::env(FLOORPLAN_EXIT)ern third"

# scan chains traced through the placed netlist, from scan_in to scan_out
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# next scan input or scan output behind a net, through buffers and inverters
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend flops $inst } elseif {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain $inst }
}
result scan_flops [expr {![llength $plain]}] "[llength $flops] scan flops, [llength $plain] without scan"

set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] unconnected"; continue }
  set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set length 0
  set next [chain_next [$bterm getNet]]
  while {1} {
    if {[llength $next] != 1} { lappend chain_faults "chain $chain forks or breaks after $length flops"; break }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $next" }
      break
    }
    if {[dict exists $on_chain $next]} { lappend chain_faults "chain $chain meets [$next getName] again"; break }
    dict set on_chain $next $chain
    if {[clock_root $next] ne $wanted} { lappend chain_faults "chain $chain holds [$next getName] on [clock_root $next]" }
    incr length
    set output [$next findITerm QN]
    if {$output eq "NULL"} { set output [$next findITerm Q] }
    set next [chain_next [$output getNet]]
  }
  lappend lengths $length
}
# the flow's chain record must describe the chains as traced
set channel [open $::env(SCAN_CHAINS)]
set recorded {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) .* length (\d+)} $line -> chain clock length]} {
    lappend recorded $length
    if {$clock ne [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]} { lappend chain_faults "record puts chain $chain on $clock" }
  }
}
close $channel
if {$recorded ne $lengths} { lappend chain_faults "record gives lengths [join $recorded /]" }

set missing [expr {[llength $flops] - [dict size $on_chain]}]
result scan_chains [expr {![llength $chain_faults] && $missing == 0 && $scan_chains == $chain_count && $scan_ring_chain == $ring_chain}] \
  "lengths [join $lengths /], $missing flops on no chain, [llength $chain_faults] faults [lrange $chain_faults 0 1]"

# spare cells: each cluster's mix on a tie cell of its own with outputs unloaded, flops on their domain's clock,
# none in a refill fence or a macro row's channels, and each unit's cluster beside its control registers
foreach name {spare_gates spare_flop_master spare_tie_master spare_units spare_spread_flops spare_spread_pitch
    spare_cluster_half spare_keepout_margin} {
  if {![info exists $name]} { stop "setting $name is missing from $::env(FLOORPLAN_SETTINGS)" }
}
# a clock gate between a register and its clock port
proc clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# the port behind an input, through buffers and inverter pairs; an odd number of inverters is no path
proc port_behind {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "none" : [$bterm getName]}] }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} break
    if {[string match *INV $kind]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return none
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} { dict set clusters $cluster {} }
}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  set owner ""
  foreach cluster [dict keys $clusters] {
    set rest [string range $name [string length spare_${cluster}_] end]
    if {[string match spare_${cluster}_* $name] && [regexp {^([a-z0-9]+x[0-9]+|clk_flop|ring_clk_flop)_\d+$} $rest]} {
      set owner $cluster
    }
  }
  if {$owner eq ""} { lappend unnamed $name } else { dict lappend clusters $owner $inst }
}
set spare_faults [lmap name $unnamed { string cat "$name in no cluster" }]
# A metal-only fix wires some spares into the logic; its record (FLOORPLAN_SPARES_USED, one spare a line in its
# third column) names them, and only those are spared the tie and load items. Each must be a spare of a cluster.
set used [dict create]
if {[info exists ::env(FLOORPLAN_SPARES_USED)] && $::env(FLOORPLAN_SPARES_USED) ne ""} {
  if {![file readable $::env(FLOORPLAN_SPARES_USED)]} { stop "FLOORPLAN_SPARES_USED is not readable" }
  set channel [open $::env(FLOORPLAN_SPARES_USED)]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] < 3 || ![string match spare_* [lindex $fields 2]]} { stop "spare record line not read: $line" }
    set inst [$block findInst [lindex $fields 2]]
    if {$inst eq "NULL" || [lsearch -exact $unnamed [lindex $fields 2]] >= 0} {
      lappend spare_faults "[lindex $fields 2] of the spare record is no spare of a cluster"
    }
    dict set used [lindex $fields 2] 1
  }
  close $channel
  if {![dict size $used]} { stop "spare record $::env(FLOORPLAN_SPARES_USED) names no spare" }
}
set wanted_gates [dict create]
foreach {master count} $spare_gates { dict set wanted_gates $master $count }
set unit_flops [dict create]
foreach unit $spare_units { dict set unit_flops [lindex $unit 0] [lindex $unit 2] }
foreach unit [dict keys $unit_flops] {
  if {![dict exists $clusters $unit]} { lappend spare_faults "no cluster for $unit" }
}
set spare_count 0
dict for {cluster cells} $clusters {
  set tie [$block findInst spare_${cluster}_tie]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $spare_tie_master} {
    lappend spare_faults "$cluster has no $spare_tie_master"
    continue
  }
  set tie_net [[$tie findITerm L] getNet]
  set flops_wanted [expr {[dict exists $unit_flops $cluster] ? [dict get $unit_flops $cluster] : $spare_spread_flops}]
  set found [dict create]
  foreach inst $cells {
    incr spare_count
    set master [[$inst getMaster] getName]
    dict incr found $master
    # repair may size a spare flop, which is left free for the tree builder
    if {[regexp {^(clk|ring_clk)_flop_\d+$} [string range [$inst getName] [string length spare_${cluster}_] end] -> domain]} {
      if {![string match SDFH* $master]} { lappend spare_faults "[$inst getName] is a $master" }
      dict incr found $domain
      if {[clock_root $inst] ne $domain} { lappend spare_faults "[$inst getName] clocked from [clock_root $inst]" }
      if {[clock_gated $inst]} { lappend spare_faults "[$inst getName] behind a clock gate" }
      if {[[$inst findITerm D] getNet] ne $tie_net && ![dict exists $used [$inst getName]]} {
        lappend spare_faults "[$inst getName]/D not tied"
      }
      if {[port_behind [$inst findITerm SE]] ne "scan_en"} { lappend spare_faults "[$inst getName]/SE not on scan_en" }
      continue
    }
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "floating" : "not tied"}]"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {$load ne $iterm} { lappend spare_faults "[$inst getName] drives [[$load getInst] getName]"; break }
        }
      }
    }
  }
  dict for {master count} $wanted_gates {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      lappend spare_faults "$cluster holds [expr {[dict exists $found $master] ? [dict get $found $master] : 0}] $master of $count"
    }
  }
  foreach {domain count} $flops_wanted {
    if {![dict exists $found $domain] || [dict get $found $domain] != $count} {
      lappend spare_faults "$cluster holds [expr {[dict exists $found $domain] ? [dict get $found $domain] : 0}] $domain flops of $count"
    }
  }
}
result spare_cells [expr {![llength $spare_faults] && [dict size $clusters] > [llength $spare_units]}] \
  "[dict size $clusters] clusters, $spare_count cells, [dict size $used] wired in by a fix, [llength $spare_faults] faults [lrange $spare_faults 0 1]"

# keep-outs: the refill fences and each macro with its halo, each grown by the spares' margin
set margin [expr {round($spare_keepout_margin * $dbu)}]
set keepouts {}
foreach region [$block getRegions] {
  if {![string match u_refill_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$region getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set grow [expr {$halo + $margin}]
  lappend keepouts [list "the keep-out of [$macro getName]" [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set intruders {}
if {[llength $keepouts] != 22} { lappend intruders "[llength $keepouts] keep-outs found of 22" }
dict for {cluster cells} $clusters {
  foreach inst [concat $cells [list [$block findInst spare_${cluster}_tie]]] {
    if {$inst eq "NULL"} continue
    set cell [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout what x0 y0 x1 y1
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend intruders "[$inst getName] in $what"
      }
    }
  }
}

# each unit's cluster within 10 um of its control registers' centroid
set distant {}
foreach unit $spare_units {
  lassign $unit name patterns
  set xs {}
  set ys {}
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend xs [lindex [$inst getLocation] 0]; lappend ys [lindex [$inst getLocation] 1]; break }
    }
  }
  set tie [$block findInst spare_${name}_tie]
  if {![llength $xs] || $tie eq "NULL"} { lappend distant "$name has no registers or no cluster"; continue }
  set dx [expr {([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs] - [lindex [$tie getLocation] 0]) / $dbu}]
  set dy [expr {([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys] - [lindex [$tie getLocation] 1]) / $dbu}]
  if {hypot($dx, $dy) > 10.0} { lappend distant [format "%s %.1f um" $name [expr {hypot($dx, $dy)}]] }
}
# every other standard cell near a cluster: the spread's half diagonal, the cluster's half size and a site row
# of legalization
set reach_limit [expr {$spare_spread_pitch / sqrt(2) + $spare_cluster_half}]
set centres {}
dict for {cluster cells} $clusters {
  set tie [$block findInst spare_${cluster}_tie]
  if {$tie ne "NULL"} { lappend centres [$tie getLocation] }
}
set reach 0.0
set farthest ""
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest Inf
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} { set reach $nearest; set farthest [$inst getName] }
  }
}
# the reach is judged on legal cells only, since global placement leaves repair buffers where legalization moves them
set reach [expr {$reach / $dbu}]
set reach_ok [expr {!$legal || ([llength $centres] && $reach <= $reach_limit)}]
result spare_places [expr {![llength $intruders] && ![llength $distant] && [llength $centres] && $reach_ok}] \
  [format "%d spares in refill fences or macro keep-outs %s, %d unit clusters over 10 um from their registers %s, farthest cell %.1f um from a cluster (%s), limit %.1f%s" \
    [llength $intruders] [lrange $intruders 0 1] [llength $distant] [lrange $distant 0 1] $reach $farthest $reach_limit \
    [expr {$legal ? "" : ", cells not legal yet and the reach judged after detailed placement"}]]

# register-file clock gates: where the settings gate the macro clock pins, each pin is reached from a gate of its own,
# through no more than the buffer that the tree builder puts at the root of each gated net, and the gate stands on
# the pin's side of the macro, outside the keep-out, with its centre within 6 um of the pin
proc single_driver {net} {
  set drivers {}
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend drivers [$other getInst] } else { incr loads }
  }
  if {[llength $drivers] != 1 || $loads != 1} { return "" }
  return [lindex $drivers 0]
}

if {[info exists macro_clock_pins]} {
  set gate_faults {}
  set gate_count 0
  set farthest 0.0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach pin_name $macro_clock_pins {
      set iterm [$macro findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend gate_faults "[$macro getName]/$pin_name unconnected"; continue }
      set gate [single_driver [$iterm getNet]]
      if {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
        set input [lindex [lmap term [$gate getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
        set gate [expr {$input eq "" || [$input getNet] eq "NULL" ? "" : [single_driver [$input getNet]]}]
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend gate_faults "[$macro getName]/$pin_name not on a gate of its own"
        continue
      }
      incr gate_count
      set pin [$iterm getBBox]
      set cell [$gate getBBox]
      set distance [expr {hypot(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0,
        ([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
      set west_pin [expr {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]}]
      set outside [expr {$west_pin ? [$cell xMax] <= [$box xMin] - $halo : [$cell xMin] >= [$box xMax] + $halo}]
      if {!$outside || $distance > 6.0} {
        lappend gate_faults [format "%s %.1f um from %s/%s" [$gate getName] $distance [$macro getName] $pin_name]
      }
    }
  }
  result macro_clock_gates [expr {$gate_count == 2 * [llength $macros] && ![llength $gate_faults]}] \
    [format "%d of %d macro clock pins on a gate of their own, farthest %.1f um, limit 6.0, %d faults %s" $gate_count \
      [expr {2 * [llength $macros]}] $farthest [llength $gate_faults] [lrange $gate_faults 0 1]]
}

# routing layers: settings and every pin and supply shape at M7 or below
set layer_faults {}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $value -] bottom top
  if {[layer_number $top] > $top_layer} { lappend layer_faults "$name $value" }
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical $supply_pin_layer] {
  if {[layer_number $layer] > $top_layer} { lappend layer_faults "pin layer $layer" }
}
if {$supply_pin_layer ne "M$top_layer"} { lappend layer_faults "supply pins on $supply_pin_layer" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $top_layer} { lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $top_layer} { lappend layer_faults "[$net getName] on [$layer getName]" }
    }
  }
}
result routing_layers [expr {![llength $layer_faults]}] \
  "signal $signal_layers, clock $clock_layers, supply pins $supply_pin_layer, [llength $layer_faults] faults [lrange $layer_faults 0 1]"

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
