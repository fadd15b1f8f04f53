# the read clock gate of the westernmost north-row pattern-table bank moved 20 um into the middle band, which the
# macro clock gate check must refuse
set block [ord::get_db_block]
set gate [$block findInst {u_lookup.gen_pht\[0\].u_bank.gen_gates.u_read_gate.u_cell}]
if {$gate eq "NULL"} { error "macro_clock_gate_moved: no read gate on pattern-table bank 0" }
lassign [$gate getLocation] x y
$gate setLocation $x [expr {$y - 20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
