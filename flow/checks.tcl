# flow checks that stop the run

proc check_macros {} {
  set faults 0
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro: [$inst getName] is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: [$inst getName] lies outside the core"
      incr faults
    }
    foreach other [[ord::get_db_block] getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      set with [$other getBBox]
      if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
        puts "illegal macro: [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} { error "$faults macro faults" }
}

# with grid, also the grid's own connectivity, which holds only for legal placement
proc check_supplies {{grid ""}} {
  if {$grid eq "grid"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
      }
    }
  }
  if {$faults} { error "$faults unconnected supply pins" }
}

proc check_constraints {} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > [file join $::flow_dir check_setup.rpt]
  set report [read [set channel [open [file join $::flow_dir check_setup.rpt]]]]
  close $channel
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup found unconstrained or unclocked paths"
  }
}
