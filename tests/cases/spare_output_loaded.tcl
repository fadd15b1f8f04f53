# one spare NAND's output wired to another spare's input, which the spare check must refuse
set block [ord::get_db_block]
set net [odb::dbNet_create $block case_spare_loaded]
[[$block findInst spare_ring_nand2x1_0] findITerm Y] connect $net
[[$block findInst spare_ring_invx1_0] findITerm A] connect $net
