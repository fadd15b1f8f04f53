# refill exit moved to the eastern third of the south edge, the other revision's pin plan, which the
# base floorplan must refuse
set die_width [[[ord::get_db_block] getDieArea] dx]
for {set bit 0} {$bit < 552} {incr bit} {
  set bterm [[ord::get_db_block] findBTerm "refill_out\[$bit\]"]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    lassign [list [$box getTechLayer] [$box getDX] [$box yMin] [$box yMax]] layer width bottom top
    set x [expr {2 * $die_width / 3 + ($bit + 1) * ($die_width / 3 - $width) / 553}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $bottom [expr {$x + $width}] $top
  }
}
