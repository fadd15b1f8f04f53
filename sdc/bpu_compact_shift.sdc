# compact derivative, shift mode, as the low-power revision
source [file join [file dirname [info script]] bpu_lp_shift.sdc]
