# compact derivative, functional mode, as the low-power revision
source [file join [file dirname [info script]] bpu_lp_func.sdc]
