# one spare NAND input taken off its tie net and left floating, which the spare check must refuse
set inst [[ord::get_db_block] findInst spare_ring_nand2x1_0]
[$inst findITerm A] disconnect
