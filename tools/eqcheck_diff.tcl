# The points at which two netlists of the same design differ: eqcheck in mode settled, with registers paired by
# name or behaviour, lists each compare point that differs and each register that has no partner. A functional
# ECO takes these as its changed registers (eco/fix_cones.py compare --difference).
# Environment: EQ_TOP, EQ_GOLDEN (the frozen netlist), EQ_CANDIDATE (the patched one), EQ_LIBS, EQ_DIR,
# EQ_BUDGET (seconds), THREADS.
# Writes EQ_DIR/points.txt, a line each: "verdict equal|different", "differs POINT" (a register's data pin as
# INSTANCE/D, a macro pin as INSTANCE.PIN, an output by its name), "new REGISTER" and "removed REGISTER" for
# registers of the patched or the frozen netlist alone. Anything short of a full answer exits non-zero.
package require json
set design $::env(EQ_TOP)
set libs [lmap lib $::env(EQ_LIBS) { exec realpath $lib }]

# eqcheck refuses paths through a link and inputs in its own folder
set run [exec realpath -m $::env(EQ_DIR)]
file delete -force $run
file mkdir $run/in
file copy [exec realpath $::env(EQ_GOLDEN)] $run/in/golden.v
file copy [exec realpath $::env(EQ_CANDIDATE)] $run/in/candidate.v

set channel [open $run/job.yaml w]
puts $channel "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $channel "mode: settled"
puts $channel "clock: \[clk, ring_clk\]"
# two clocks: the pulse guard would refuse the crossings, which the clock-domain check covers instead
puts $channel "control_rule: off"
# functional mode only, as the equivalence check of the flow
puts $channel "constants: {scan_en: 0}"
# every differing point is wanted, not the first few
puts $channel "max_reported_differences: 1000"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: $::env(EQ_BUDGET)"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

proc fail {message} {
  puts stderr "equivalence difference: $message"
  return 5
}

# the report's verdict, differing points and unpartnered registers as points.txt; the witnesses at the ports may
# be cut short, the diagnosis of the points may not
proc points {report_file points_file status} {
  set channel [open $report_file]
  set report [json::json2dict [read $channel]]
  close $channel
  set verdict [dict get $report verdict]
  set comparison [dict get $report comparison]
  if {[dict get $comparison compare_points_compared] != [dict get $comparison compare_points_comparable]} {
    return [fail "[dict get $comparison compare_points_compared] of [dict get $comparison compare_points_comparable] points compared"]
  }
  set lines {}
  if {$status == 0} {
    if {$verdict ne "EQUIVALENT" || [dict get $comparison differences_found] != 0} {
      return [fail "exit 0 with verdict $verdict"]
    }
    lappend lines "verdict equal"
  } else {
    if {$verdict ne "NOT-EQUIVALENT"} {
      return [fail "exit 1 with verdict $verdict"]
    }
    set diagnosis [dict get $report diagnosis]
    if {[dict get $diagnosis undecided] != 0 || [llength [dict get $diagnosis open]] != 0} {
      return [fail "[dict get $diagnosis undecided] points left undecided"]
    }
    set failing [dict get $diagnosis failing]
    if {[llength $failing] != [dict get $diagnosis failing_found]} {
      return [fail "[dict get $diagnosis failing_found] points differ and [llength $failing] are listed"]
    }
    set unmatched [dict get $diagnosis unmatched]
    if {[llength $failing] == 0 && [llength $unmatched] == 0} {
      return [fail "the netlists differ, and no point or register is named"]
    }
    lappend lines "verdict different"
    foreach point $failing {
      set name [dict get $point candidate]
      if {[string match *:* $name]} {
        if {![regexp {^(.*):data$} $name -> register]} {
          return [fail "unread point $name"]
        }
        set name $register/D
      }
      lappend lines "differs $name"
    }
    foreach register $unmatched {
      set kind [dict get {candidate new golden removed} [dict get $register design]]
      lappend lines "$kind [dict get $register register]"
    }
  }
  set channel [open $points_file w]
  puts $channel [join $lines \n]
  close $channel
  return 0
}

cd $run
set start [clock seconds]
set status 0
if {[catch { exec eqcheck --config job.yaml >@ stdout 2>@ stderr } message options]} {
  set status [lindex [dict get $options -errorcode] end]
  if {![string is integer -strict $status]} { set status 5 }
}
puts "equivalence difference: exit $status after [expr {[clock seconds] - $start}] s, report in $run/report.json"
# 0: equivalent, 1: not equivalent, with the points that differ; 2 (no answer) and above fail
if {$status > 1 || ![file exists $run/report.json]} {
  exit [expr {$status > 1 ? $status : 5}]
}
exit [points $run/report.json $run/points.txt $status]
