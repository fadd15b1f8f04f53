# Hand-off constraints case, written by hand: a port budget through the sign-off command's procedure, which a
# session without that installation cannot read.
create_clock -name clk -period 1111 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports fetch_valid]
