# 1.0 GHz speed grade, functional mode
# The core clock runs at 1.000 ns, a quarter of the 4.0 GHz memory clock of DDR5-8000, so that the mesh
# crossings stay ratioed. These constraints set the period, source the base's, and then give the redirect
# inputs and prediction outputs their final budgets, as the ECO revision has them.
set grade_core_period 1000
source [file join [file dirname [info script]] bpu_func.sdc]

# final budgets
# A second set_input_delay or set_output_delay on the same port and clock edge replaces the first, so every
# other budget stays as the base sets it.
dict set share redirect 0.55
dict set share prediction 0.50
port_budget input $core $core_period [dict get $share redirect] [get_ports {redirect_valid redirect_thread redirect_pc[*] redirect_tag[*]}]
port_budget output $core $core_period [dict get $share prediction] [get_ports pred_*]
