set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts setup.tcl]
source [file join $flow_scripts reports.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports $flow_dir/reports
read_eco_def $::env(ECO_REPAIR_IN)
set block [ord::get_db_block]

# timing of the routed exit
annotate_extracted $flow_dir/eco_2_routed.spef
report_eco_paths $reports/eco_2_routed.rpt
report_groups $reports/eco_2_routed_groups.rpt

# repair at the final budgets on extracted wires
# Only sizing, pin swaps and buffers on failing paths: no cell moves, and none of the last steps that would
# touch the frozen clock tree. Hold is repaired where it fails, without padding ends that meet it narrowly,
# since every padding buffer counts against the ECO's share of touched cells.
# The clock tree is frozen: its cells, the flops, gates and macros that it reaches, and its nets stay untouched.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets -quiet [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# the exit and the rerouted nets can leave a long net over the slew limit; 10% margin for sign-off's extraction
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 25 -hold_margin -0.01 -sequence "sizeup,swap,buffer" -skip_last_gasp
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: repair changed [llength $changed] instances"

# only new and resized cells are legalized, the rest stay locked
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
check_placement
write_def $::env(ECO_REPAIR_OUT)
