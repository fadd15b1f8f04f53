# one spare inverter moved into the second refill stage's fence, where only the stage's cells may stand
set block [ord::get_db_block]
set fence [lindex [[$block findRegion u_refill_second] getBoundaries] 0]
set inst [$block findInst spare_band_4_0_invx1_0]
$inst setLocation [expr {([$fence xMin] + [$fence xMax]) / 2}] [$fence yMin]
