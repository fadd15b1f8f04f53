# the lower row of the band's spread clusters taken out, which leaves cells too far from any cluster
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_band_\d+_0_} [$inst getName]]} { odb::dbInst_destroy $inst }
}
