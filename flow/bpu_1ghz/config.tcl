# 1.0 GHz speed grade: the base's settings, except where the grade differs
source [file join [file dirname [info script]] .. bpu config.tcl]

# outline of release 1.0, so that a top can take the grade in the same place; the starting utilization follows
# from the grade's synthesized area and is printed by the floorplan
set die_size {166.05 110.70}

# refill exit in the eastern third of the south edge, in the L2's bit order, from the floorplan on; the pins
# themselves come from the pin plan below
set refill_exit east

# The second refill stage, which drives the exit, stands right above it, so that its 552 wires drop straight
# over the south macro row on the vertical layers. The 552-bit jog east is made between the stages, in the
# middle band, where the horizontal layers are free; over the macro row only M6 runs east-west.
set refill_stages {{u_refill_first.* top {}} {u_refill_second.* bottom refill_out* exit}}

# hold repair margin at both corners, in ps, as the base has it, on the flow's own parasitics; sign-off reads
# hold a few ps below it at FF. HOLD_MARGIN in the environment replaces it, to price the margin in buffers
# (runs/grade_1ghz.rst).
set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}

# every signal pin where the ECO revision of release 1.0 has it: the exit in the eastern third in the L2's bit
# order, every other pin where the base has it, so that a top takes the grade in the same place
set pin_plan_file pin_plan.tcl
