# refill exit moved back to the western third of the south edge, the base's pin plan, which a floorplan with
# the eastern exit must refuse
set die_width [[[ord::get_db_block] getDieArea] dx]
for {set bit 0} {$bit < 552} {incr bit} {
  set bterm [[ord::get_db_block] findBTerm "refill_out\[$bit\]"]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    lassign [list [$box getTechLayer] [$box getDX] [$box yMin] [$box yMax]] layer width bottom top
    set x [expr {($bit + 1) * ($die_width / 3 - $width) / 553}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $bottom [expr {$x + $width}] $top
  }
}
