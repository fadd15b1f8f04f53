# one cell moved into the keep-out beside a south-row macro, on a row, which the macro keep-out check must refuse
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] - [[$block getCoreArea] yMin] < 1000} { set macro $inst; break }
}
set row_y [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]] end]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= [[$macro getBBox] yMin] && $y < $row_y} { set row_y $y }
}
set cell [$block findInst spare_band_0_0_bufx2_0]
$cell setLocation [[$macro getBBox] xMax] $row_y
