# low-power revision, shift mode, as the base's
source [file join [file dirname [info script]] bpu_shift.sdc]
