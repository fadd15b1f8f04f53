set design bpu

# floorplan
set utilization 0.53
set aspect 1.5
set core_margin 2.16
set macro_master fakeregfile_128x64
set macro_edge_inset 15.0
set macro_halo 1.0

# macro rows, west to east, by instance pattern and bank
# Local history banks 0 and 1 share a row mux, as do banks 2 and 3, so each pair stands at one end of the
# block, one bank in each row, and the mux sits in the strip between them.
set macro_bank_pattern {\\?\[(\d+)\\?\]}
set north_row {{*lht* 0} {*pht* 0} {*pht* 1} {*pht* 2} {*pht* 3} {*pht* 4} {*pht* 5} {*pht* 6} {*pht* 7} {*lht* 2}}
set south_row {{*lht* 1} {*brt* 0} {*brt* 1} {*brt* 2} {*brt* 3} {*brt* 4} {*brt* 5} {*brt* 6} {*brt* 7} {*lht* 3}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set supply_pin_layer M7

# placement
set place_density 0.60
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* FAx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# refill stages, each in a box at the middle of the die's width, the first at the top of the middle band and the
# second at its bottom with the cells that drive the exit
set refill_stages {{u_refill_first.* top {}} {u_refill_second.* bottom refill_out*}}
set refill_stage_width 52
set refill_stage_height 9

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_skew_target 80
set macro_clock_spread 30

# timing repair
set setup_margin 0
set hold_margin 10

# routing fill, every row
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains 8
set scan_ring_chain 7
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_first_stage {*.stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# every signal pin where release 1.0 has it, so that a new netlist keeps the interface: the pin placer orders
# pins by the netlist, and a resynthesis moved 386 of them
set pin_plan_file pin_plan.tcl
