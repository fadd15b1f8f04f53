# every flop to its scan twin, scan enable on its SE pin; SI waits for stitching
proc scan_swap {} {
  global scan_flop_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master -> flop vt]} continue
    if {![dict exists $scan_flop_twins $flop]} {
      error "[$inst getName]: $master has no scan twin"
    }
    # the twin has more pins, so the instance is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_twins $flop]_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# the port that clocks a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set net [$input getNet]
  }
  error "[$inst getName]: clock reaches no port"
}

# registers in a serpentine over rows of bands, so that each link is short
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set ordered {}
  set row -1
  set line {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[lindex $item 0] != $row} {
      if {[llength $line]} { lappend ordered {*}[expr {$row % 2 ? [lreverse $line] : $line}] }
      set row [lindex $item 0]
      set line {}
    }
    lappend line [lindex $item 2]
  }
  if {[llength $line]} { lappend ordered {*}[expr {$row % 2 ? [lreverse $line] : $line}] }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chains 0 to 6 on clk, in vertical slices by location, and the last chain on ring_clk
proc scan_stitch {record} {
  global scan_chains scan_ring_chain scan_sync_first_stage scan_out_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root $inst] eq "ring_clk"} {
      lappend ring $inst
    } else {
      lappend core $inst
    }
  }

  set slices [expr {$scan_chains - 1}]
  set by_x {}
  foreach inst $core {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
  set chains {}
  for {set chain 0} {$chain < $slices} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $slices}]
    set last [expr {($chain + 1) * [llength $by_x] / $slices - 1}]
    lappend chains [scan_order [lrange $by_x $first $last] [expr {2 * $dbu}]]
  }
  lappend chains [scan_order $ring [expr {2 * $dbu}]]

  set file [open $record w]
  set chain 0
  foreach flops $chains {
    # a chain must not end on a synchronizer's first stage, where shift data would meet metastability
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $scan_sync_first_stage [[lindex $flops $last] getName]]} break
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    set clock [clock_root [lindex $flops 0]]
    puts $file "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops] inverting [expr {[llength $flops] % 2}]"
    set position 0
    foreach inst $flops {
      puts $file "$chain $position [$inst getName]"
      incr position
    }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
    incr chain
  }
  close $file
}
