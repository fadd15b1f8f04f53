# low-power revision, functional mode
# The base's constraints at 900 MHz with the ECO revision's final budgets. A second set_input_delay or
# set_output_delay on the same port and clock edge replaces the first, so every other budget stays as the base
# sets it.
source [file join [file dirname [info script]] bpu_func.sdc]

# final budgets
dict set share redirect 0.55
dict set share prediction 0.50
port_budget input $core $core_period [dict get $share redirect] [get_ports {redirect_valid redirect_thread redirect_pc[*] redirect_tag[*]}]
port_budget output $core $core_period [dict get $share prediction] [get_ports pred_*]
