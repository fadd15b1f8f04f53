# 1.0 GHz speed grade, shift mode
# Scan shift stays at 100 MHz on both clocks; only the crossing bound, one functional core period, follows the
# grade's period.
set grade_core_period 1000
source [file join [file dirname [info script]] bpu_shift.sdc]
