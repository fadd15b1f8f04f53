# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rows of a channel between macros meet the grid only through the straps inside its 9.8 um. M3 at 3.6 um
# and M5 at 2.7 um give every channel two or more of each, and M4 at 5.4 um puts a strap 1.5 um under the top
# rows, where the refill inputs stand. The placer keeps cells with M2 inside them, the flops among them, from
# under an M3 strap, so a closer M3 pitch leaves the refill stages' boxes too few sites for their flops.
add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 0.198 -pitch 3.6 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 0.264 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand closer than the rule deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macros: M5 straps over their M4 supply rails
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.168 -pitch 2.7 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
