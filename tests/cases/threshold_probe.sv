// Probe for the reset_core run at 1.000 ns, written for the record of the 1.0 GHz grade: it prints the core
// side's THRESHOLD and rst_n whenever either changes. It is compiled beside the locked bench, which it leaves
// unchanged, by adding this file to the bench's build command of a sign-off run, and run as
//   obj/bench +verilator+seed+1 +test=reset_core +period_ns=1
module threshold_probe;
  always @(bpu_tb.dut.u_ring.threshold or bpu_tb.dut.rst_n)
    $display("PROBE %t threshold %0d rst_n %b", $time, bpu_tb.dut.u_ring.threshold, bpu_tb.dut.rst_n);
endmodule
bind bpu_tb threshold_probe probe();
