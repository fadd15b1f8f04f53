source [file join [file dirname [info script]] bpu_period.sdc]
set core_period $functional_period
set ring_period 10000
set share {fetch 0.40 redirect 0.45 prediction 0.40 retire 0.50 refill 0.50 reset 0.25 ring 0.45 scan 0.40}

# The flow sets scan_en_free so that placement and repair also see the shift paths; sign-off holds it.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan enable held off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] bpu.sdc]
