// Compiled beside the bench, which it leaves unchanged. For every counter read it prints the age of the
// held word returned, from the clk edge that loaded it to the accepting ring edge.
module count_age_probe;
  real load_ns = -1.0;
  real copy_load_ns = -1.0;
  real clear_accept_ns [3] = '{-1.0, -1.0, -1.0};
  real ring_release_ns = -1.0;
  bit ring_in_reset = 1'b0;
  real init_end_ns = -1.0;

  // end of initialization
  always @(posedge bpu_tb.dut.u_ring.clk)
    if (!bpu_tb.dut.u_ring.rst_n)
      init_end_ns = -1.0;
    else if (bpu_tb.dut.u_ring.init_done && init_end_ns < 0.0)
      init_end_ns = $realtime;

  // held word loads on clk
  always @(posedge bpu_tb.dut.u_ring.clk)
    if (bpu_tb.dut.u_ring.snapshot_load)
      load_ns = $realtime;

  // core clears
  always @(posedge bpu_tb.dut.u_ring.clk)
    for (int id = 0; id < 3; id++)
      if (bpu_tb.dut.u_ring.rst_n && bpu_tb.dut.u_ring.clear_apply[id])
        $display("PROBE clear %0d accepted %.3f applied %.3f latency %.3f ns", id, clear_accept_ns[id],
                 $realtime, $realtime - clear_accept_ns[id],
                 init_end_ns < 0.0 ? -1.0 : $realtime - init_end_ns);

  // ring side copy and reads
  always @(posedge bpu_tb.dut.u_ring.ring_clk) begin
    automatic real copied_ns = copy_load_ns;
    if (!bpu_tb.dut.u_ring.ring_rst_n) begin
      ring_in_reset = 1'b1;
    end else begin
      if (ring_in_reset)
        ring_release_ns = $realtime;
      ring_in_reset = 1'b0;
    end
    if (bpu_tb.dut.u_ring.snapshot_capture)
      copy_load_ns = load_ns;
    if (bpu_tb.dut.u_ring.ring_rst_n && bpu_tb.dut.u_ring.accept && bpu_tb.dut.u_ring.addressed &&
        bpu_tb.dut.u_ring.ring_in_reg >= 8'h02 && bpu_tb.dut.u_ring.ring_in_reg <= 8'h04) begin
      automatic int id = bpu_tb.dut.u_ring.ring_in_reg - 8'h02;
      if (bpu_tb.dut.u_ring.ring_in_write)
        clear_accept_ns[id] = $realtime;
      else
        $display("PROBE read %0d at %.3f value %0d visible %b age %.3f ns since ring release %.3f ns since clear %.3f ns since initialization %.3f ns",
                 id, $realtime, bpu_tb.dut.u_ring.read_data, bpu_tb.dut.u_ring.count_visible[id],
                 $realtime - copied_ns, $realtime - ring_release_ns, $realtime - clear_accept_ns[id],
                 init_end_ns < 0.0 ? -1.0 : $realtime - init_end_ns);
    end
  end
endmodule
bind bpu_tb count_age_probe probe();
