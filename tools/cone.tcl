# the changed cones of a functional ECO, mapped onto the spare masters alone: the Liberty holds only those
read_liberty [lindex $argv 0]
read_rtl -top fix_cone [lindex $argv 1]
synthesize -effort medium
write_netlist [lindex $argv 2]
report_cell_usage > [lindex $argv 3]
