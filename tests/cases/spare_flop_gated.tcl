# one spare flop moved behind a clock gate of its own domain, which the spare check must refuse
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break }
}
[[$block findInst spare_front_clk_flop_0] findITerm CLK] connect [[$gate findITerm GCLK] getNet]
