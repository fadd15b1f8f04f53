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

# outputs that leave a gate rather than a register, each with a buffer at its pin
set gated_outputs {fetch_ready retire_ready ring_in_ready}
set output_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_skew_target 80
set macro_clock_spread 30

# timing repair
set setup_margin 0
set hold_margin 10

# spare cells
# Each cluster holds the gates of a late fix of a few gates and a flop or two (specification, Floorplan). ASAP7
# has no 2:1 mux cell, so an AO22 with a spare inverter on its select serves as one.
set spare_gates {
  INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
# unit clusters: name, control registers and spare flops by clock
set spare_units {
  {front {u_front.fetch_pending$* u_front.fetch_pending_thread* u_front.redirect_pending$* u_front.redirect_pending_thread*
    u_front.redirect_pending_tag* u_front.running* u_front.phase* u_front.pred_valid* u_front.pred_thread*} {clk 2}}
  {lookup {u_lookup.lookup_valid* u_lookup.hit* u_lookup.bypass* u_lookup.lht_written\[* u_lookup.brt_written\[*
    u_lookup.pht_written\[* u_lookup.brt_written_target* u_lookup.pht_select* u_lookup.confidence_*} {clk 2}}
  {history0 {u_history0.oldest* u_history0.allocation* u_history0.count* u_history0.reserved* u_history0.redirected*} {clk 2}}
  {history1 {u_history1.oldest* u_history1.allocation* u_history1.count* u_history1.reserved* u_history1.redirected*} {clk 2}}
  {update {u_update.retire_pending$* u_update.retire_pending_thread* u_update.retire_pending_tag* u_update.init_row*
    u_update.fetch_ready* u_update.retire_ready*} {clk 2}}
  {ring {u_ring.clear_* u_ring.config_* u_ring.snapshot_request* u_ring.snapshot_ack* u_ring.copy_valid*} {clk 2 ring_clk 4}}
  {ring_packet {u_ring.out_packet* u_ring.skid_* u_ring.ring_in_ready* u_ring.ring_out_valid*} {ring_clk 2}}
}
# spread clusters, at most 20 um apart over the band, the interface strips and the macro channels
set spare_spread_pitch 20
set spare_spread_flops {clk 2}
# a cluster's half size and its clearance from the refill fences and from each macro's halo, in um
set spare_cluster_half 2
set spare_keepout_margin 2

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
