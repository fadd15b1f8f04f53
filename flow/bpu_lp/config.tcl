# low-power revision: laid out as the 1.0 GHz grade is, on the ECO revision's interface and release 1.0's outline,
# at the base's 900 MHz, with each register file's clock pins behind gates of their own
source [file join [file dirname [info script]] .. bpu_1ghz config.tcl]
set pin_plan_file ../bpu_1ghz/pin_plan.tcl

# register-file clock gates, each found by query from the macro clock pin that it drives and placed beside it on
# the macro's pin edge, this far outside the keep-out in um
set macro_clock_pins {rclk wclk}
set macro_clock_gate_gap 0.6
