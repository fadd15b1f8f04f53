`timescale 1ns/1ps

module bpu_scan_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 256;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int depth = 2000;
  bit running = 1'b0;
  bit driven[CHAINS][$];
  bit sampled[CHAINS][$];
  int core_steps = 0;
  int ring_steps = 0;

  bpu dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .fetch_valid     (1'b0),
    .fetch_ready     (),
    .fetch_thread    (1'b0),
    .fetch_pc        (48'd0),
    .redirect_valid  (1'b0),
    .redirect_thread (1'b0),
    .redirect_pc     (48'd0),
    .redirect_tag    (6'd0),
    .pred_valid      (),
    .pred_thread     (),
    .pred_next_pc    (),
    .pred_dir        (),
    .pred_tag        (),
    .pred_counters   (),
    .pred_lhist      (),
    .pred_conf       (),
    .retire_valid    (1'b0),
    .retire_ready    (),
    .retire_thread   (1'b0),
    .retire_pc       (48'd0),
    .retire_outcome  (8'd0),
    .retire_target   (48'd0),
    .retire_tag      (6'd0),
    .retire_counters (16'd0),
    .retire_lhist    (16'd0),
    .retire_conf     (2'd0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_done    (1'b0),
    .ring_in_hop     (7'd0),
    .ring_in_reg     (8'd0),
    .ring_in_data    (32'd0),
    .ring_in_ready   (),
    .ring_out_valid  (),
    .ring_out_write  (),
    .ring_out_done   (),
    .ring_out_hop    (),
    .ring_out_reg    (),
    .ring_out_data   (),
    .ring_out_ready  (1'b1),
    .refill_in       ('0),
    .refill_out      (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks at the shift period, the ring clock a quarter period behind so that a flop on the wrong
  // clock shows as a slip in its chain
  always #(PERIOD_NS / 2) clk = !clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  // sample, then drive the next bit, at the falling edge of each chain's own clock
  task automatic shift(int first, int last, int step);
    for (int chain = first; chain <= last; chain++) begin
      sampled[chain].push_back(scan_out[chain]);
      scan_in[chain] = driven[chain][step];
    end
  endtask

  always @(negedge clk) begin
    if (running && core_steps < depth + WINDOW) begin
      shift(0, RING_CHAIN - 1, core_steps);
      core_steps++;
    end
  end

  always @(negedge ring_clk) begin
    if (running && ring_steps < depth + WINDOW) begin
      shift(RING_CHAIN, RING_CHAIN, ring_steps);
      ring_steps++;
    end
  end

  // the smallest delay at which the output repeats the window of driven bits, straight or inverted
  function automatic void judge(int chain);
    for (int delay = 1; delay < depth; delay++) begin
      bit inverted = sampled[chain][delay] ^ driven[chain][0];
      bit match = 1'b1;
      for (int step = 0; step < WINDOW && match; step++) begin
        if (sampled[chain][step + delay] != (driven[chain][step] ^ inverted))
          match = 1'b0;
      end
      if (match) begin
        $display("SCAN chain %0d latency %0d inverting %0d", chain, delay, inverted);
        return;
      end
    end
    $display("SCAN chain %0d latency none", chain);
  endfunction

  initial begin
    void'($value$plusargs("depth=%d", depth));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < depth + WINDOW; step++)
        driven[chain].push_back(1'($urandom));
    end
    @(posedge clk);
    running = 1'b1;
    wait (core_steps == depth + WINDOW && ring_steps == depth + WINDOW);
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    $display("SCAN done");
    $finish;
  end

  initial begin
    #((depth + WINDOW + 20) * PERIOD_NS * 2);
    $display("SCAN timeout");
    $finish;
  end

endmodule
