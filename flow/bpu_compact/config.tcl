# compact derivative: the low-power revision's netlist and interface on a smaller 3:2 outline
source [file join [file dirname [info script]] .. bpu_lp config.tcl]

# 360 rows and 2,740 sites inside the 2.16 um margin, the largest 3:2 die on the site grid under the outline goal
set die_size {152.28 101.52}

# starting utilization that this die gives the synthesized cells and macros (9,158 um2 over 14,382 um2)
set utilization 0.637

# the ECO revision's pins by name, side, layer and order, moved onto the new edges
set pin_plan_file ../bpu_1ghz/pin_plan.tcl
set pin_plan_die {166.05 110.70}

# The edge strips held 3% to 17% of their area in the low-power layout, so the channels take most of what they
# give up. An 8 um inset leaves each strip a spare cluster's 4 um beside the spares' 3 um keep-out, and 1 um for
# legalization.
set macro_edge_inset 8.0

# refill stages in 28 rows: a cell at the far edge of a fence stays within a spare cluster's reach, and the first
# fence has room for the hold buffers of the refill inputs
set refill_stage_width 52
set refill_stage_height 7.56

# placeable area less the keep-outs is about 7,900 um2 against about 4,650 um2 of cells at placement
set place_density 0.68

# Legalization among the denser cells pushed spares into the keep-outs and clock gates away from their macro pins,
# so the spread clusters' squares are kept free through global placement, and the spares and gates are fixed on
# their rows where they were put.
set spare_reserve_spread 0.0
set hold_in_place {spares gates}
