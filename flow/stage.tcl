lassign $argv name log inputs outputs
set command [lrange $argv 4 end]

# The key is the command and the content of every input, so a stage reruns when either changes and
# never because of file dates alone.
foreach input $inputs {
  if {![file exists $input]} { puts stderr "$name: input $input is missing"; exit 1 }
}
set digest [lindex [exec sha256sum << "$command\n[exec sha256sum {*}$inputs]"] 0]

set stamp [file rootname $log].sha256
set current 1
foreach output $outputs {
  if {![file exists $output]} { set current 0 }
}
if {$current && [file exists $stamp] && [string trim [read [set channel [open $stamp]]][close $channel]] eq $digest} {
  puts "$name: inputs unchanged, kept"
  exit 0
}

file mkdir [file dirname $log]
file delete $stamp
set start [clock milliseconds]
puts "$name: running, log in $log"
if {[catch { exec {*}$command >& $log } message]} {
  puts stderr [exec tail -n 25 $log]
  puts stderr "$name: failed after [expr {([clock milliseconds] - $start) / 1000}] s"
  exit 1
}
set seconds [expr {([clock milliseconds] - $start) / 1000}]

# A constraint that names no object is only a warning to the tools, so the log decides.
if {[info exists ::env(LOG_FAULTS)] && $::env(LOG_FAULTS) ne ""} {
  set channel [open $log]
  set faults [lsearch -all -inline -regexp [split [read $channel] \n] $::env(LOG_FAULTS)]
  close $channel
  if {[llength $faults]} {
    puts stderr [join $faults \n]
    puts stderr "$name: failed, [llength $faults] constraint or object faults in $log"
    exit 1
  }
}

set channel [open $stamp w]
puts $channel $digest
close $channel
set channel [open [file join [file dirname $log] times.log] a]
puts $channel "$name $seconds s [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
close $channel
puts "$name: done in $seconds s"
