source [file join [file dirname [info script]] bpu_period.sdc]
set core_period 10000
set ring_period 10000
set share {fetch 0.40 redirect 0.40 prediction 0.40 retire 0.40 refill 0.40 reset 0.40 ring 0.40 scan 0.40}

# scan enable held on in shift mode, which also holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bpu.sdc]
