set design $::env(EQ_TOP)
set netlist $::env(EQ_NETLIST)
set rtl $::env(EQ_RTL)
set libs [lmap lib $::env(EQ_LIBS) { exec realpath $lib }]

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the resolved folder with
# every input one level below
set run [exec realpath -m $::env(EQ_DIR)]
file delete -force $run
file mkdir $run/in
file copy [exec realpath $::env(EQ_STAGES)] $run/in/stages

# registers that a functional ECO moved onto spare flops, given as pairs of instance names, go into the
# synthesis ladder under their new names, since the search pairs registers by it and found no relation without
if {[info exists ::env(EQ_RENAMED)] && $::env(EQ_RENAMED) ne ""} {
  set channel [open $::env(EQ_RENAMED)]
  set renamed [dict create]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set renamed {*}$line }
  }
  close $channel
  set channel [open $run/in/stages/ladder.txt]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set done 0
  set lines [lmap line $lines {
    set fields [split $line \t]
    if {[llength $fields] > 2 && [dict exists $renamed [lindex $fields 2]]} {
      lset fields 2 [dict get $renamed [lindex $fields 2]]
      incr done
    }
    join $fields \t
  }]
  if {$done != [dict size $renamed]} {
    puts stderr "equivalence: $done of [dict size $renamed] renamed registers found in the ladder"
    exit 5
  }
  set channel [open $run/in/stages/ladder.txt w]
  puts $channel [join $lines \n]
  close $channel
}

# reference without the scan outputs, which the RTL drives as 0
set ref_command [list gatesyn ref --top $design -G CHECKPOINTS=$::env(CHECKPOINTS) --threads $::env(THREADS) \
  --remove-port scan_out --findings $run/in/ref.findings -o $run/in/ref.v]
foreach lib $libs {
  lappend ref_command --lib $lib
}
exec {*}$ref_command {*}$rtl >& $run/ref.log

# netlist copy with the scan outputs as inner wires and without the physical cells, which have no pins
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {,\s*scan_out\)} $text ")" text
regsub {\n\s*output \[7:0\] scan_out;} $text "\n wire \[7:0\] scan_out;" text
regsub -all -line {^\s*\w+ \w+ \(\);\n} $text "" text
set channel [open $run/in/net.v w]
puts -nonewline $channel $text
close $channel

set channel [open $run/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[clk, ring_clk\]"
# two clocks: the pulse guard would refuse the crossings, which the clock-domain check covers instead
puts $channel "control_rule: off"
# functional mode only; the shift path is the scan test's
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: $::env(EQ_BUDGET)"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

cd $run
set start [clock seconds]
set status 0
if {[catch { exec eqcheck --config job.yaml >@ stdout 2>@ stderr } message options]} {
  set status [lindex [dict get $options -errorcode] end]
  if {![string is integer -strict $status]} { set status 5 }
}
puts "equivalence: exit $status after [expr {[clock seconds] - $start}] s, report in $run/report.json"
exit $status
