# macro rows
proc find_macro {pattern bank} {
  global macro_master macro_bank_pattern
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![string match $pattern [$inst getName]]} continue
    if {[regexp $macro_bank_pattern [$inst getName] -> index] && $index == $bank} {
      return $inst
    }
  }
  error "no $macro_master matches $pattern bank $bank"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Pairs stand back to back, pins outward, and the four channels share what the row leaves:
# channel = (core width - 2 x edge inset - 10 x macro width) / 4
set channel [expr {($core_width - 2 * $macro_edge_inset - 10 * $macro_width) / 4}]
puts [format "macros: %.2f x %.2f um, channel %.2f um, middle band %.2f um" \
  $macro_width $macro_height $channel [expr {$core_height - 2 * $macro_height}]]

# rows flush with the core edges, on the M4 pitch so that the macro pins meet their tracks
set core_top [expr {$core_margin + $core_height}]
set north_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set south_y [expr {ceil($core_margin / 0.048) * 0.048}]
foreach row {north south} y [list $north_y $south_y] {
  set position 0
  foreach slot [set ${row}_row] {
    set inst [find_macro {*}$slot]
    set pair [expr {$position / 2}]
    set side [expr {$position % 2}]
    set pair_x [expr {$core_margin + $macro_edge_inset + $pair * (2 * $macro_width + $channel)}]
    # Each pair stands 0.012 um east of an M5 track (tracks at 0.012 + n x 0.048), which leaves both pin edges
    # between tracks. A track inside the 0.024 um pins draws a via there whose M4 enclosure reaches the
    # macro's own M4 supply rails, and those pins could not be routed clean.
    set pair_x [expr {round(($pair_x - 0.024) / 0.048) * 0.048 + 0.024}]
    set x [expr {$pair_x + $side * $macro_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM

    # placement keep-out
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

    # The macro's M4 supply rails start 0.048 um inside its pin edge. A via dropped from M5 inside the macro
    # leaves an M4 stub whose end rule reaches those rails, so M5 is kept off the strip up to the M4
    # obstruction and the pins are entered from the channel.
    set strip [expr {round(0.1 * $dbu)}]
    set edge [expr {$side ? [$box xMax] - $strip : [$box xMin]}]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
      $edge [$box yMin] [expr {$edge + $strip}] [$box yMax]
    incr position
  }
}
