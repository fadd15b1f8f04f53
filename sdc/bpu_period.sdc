# functional core period in ps: 900 MHz (1.111 ns) for the base and ECO revisions
# A speed grade's constraints set grade_core_period before they source a mode's constraints, and every figure
# that follows the core period (the clock, the port budgets, the crossing bound) takes it from here.
if {[info exists grade_core_period]} {
  set functional_period $grade_core_period
} else {
  set functional_period 1111
}
