`timescale 1ns/1ps

module bpu_reset_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 2;
  localparam int READY_LIMIT = 400;
  localparam int PREDICTION_LIMIT = 60;
  localparam int RING_LIMIT = 16;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic         fetch_valid = 1'b0;
  logic         fetch_ready;
  logic         fetch_thread = 1'b0;
  logic [47:0]  fetch_pc = '0;
  logic         redirect_valid = 1'b0;
  logic         redirect_thread = 1'b0;
  logic [47:0]  redirect_pc = '0;
  logic [5:0]   redirect_tag = '0;
  logic         pred_valid;
  logic         pred_thread;
  logic [47:0]  pred_next_pc;
  logic [7:0]   pred_dir;
  logic [5:0]   pred_tag;
  logic [15:0]  pred_counters;
  logic [15:0]  pred_lhist;
  logic [1:0]   pred_conf;
  logic         retire_valid = 1'b0;
  logic         retire_ready;
  logic         retire_thread = 1'b0;
  logic [47:0]  retire_pc = '0;
  logic [7:0]   retire_outcome = '0;
  logic [47:0]  retire_target = '0;
  logic [5:0]   retire_tag = '0;
  logic [15:0]  retire_counters = '0;
  logic [15:0]  retire_lhist = '0;
  logic [1:0]   retire_conf = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_done = 1'b0;
  logic [6:0]   ring_in_hop = '0;
  logic [7:0]   ring_in_reg = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [6:0]   ring_out_hop;
  logic [7:0]   ring_out_reg;
  logic [31:0]  ring_out_data;
  logic         ring_out_ready = 1'b1;
  logic [551:0] refill_in = '0;
  logic [551:0] refill_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bpu dut (.*);

  always #(CORE_PERIOD_NS / 2) clk = !clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  // unknown control outputs, counted at the middle of every cycle of their own clock after their reset
  bit apply_core_reset = 1'b1;
  bit apply_ring_reset = 1'b1;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_fetch_ready = 0;
  int unknown_retire_ready = 0;
  int unknown_pred_valid = 0;
  int unknown_ring_in_ready = 0;
  int unknown_ring_out_valid = 0;
  int unknown_scan_out[8] = '{default: 0};
  int first_unknown_ns = -1;

  function automatic void unknown(logic value, ref int count);
    if ($isunknown(value)) begin
      count++;
      if (first_unknown_ns < 0)
        first_unknown_ns = int'($realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      unknown(fetch_ready, unknown_fetch_ready);
      unknown(retire_ready, unknown_retire_ready);
      unknown(pred_valid, unknown_pred_valid);
      for (int chain = 0; chain < 7; chain++)
        unknown(scan_out[chain], unknown_scan_out[chain]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      unknown(ring_in_ready, unknown_ring_in_ready);
      unknown(ring_out_valid, unknown_ring_out_valid);
      unknown(scan_out[7], unknown_scan_out[7]);
    end
  end

  // data inputs carry known values, every valid is low until its transfer
  initial begin
    refill_in = {18{$urandom}};
    retire_pc = {$urandom, $urandom};
    redirect_pc = {$urandom, $urandom};
  end

  // resets, from an unknown start
  initial begin
    void'($value$plusargs("apply_core_reset=%d", apply_core_reset));
    @(negedge clk);
    rst_n = !apply_core_reset;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    void'($value$plusargs("apply_ring_reset=%d", apply_ring_reset));
    @(negedge ring_clk);
    ring_rst_n = !apply_ring_reset;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
  end

  // traffic
  int fetches = 0;
  int retires = 0;
  int ring_reads = 0;
  logic [47:0] first_pc[2] = '{48'h0000_1234_5640, 48'h0000_7654_3200};
  bit seen[2] = '{1'b0, 1'b0};
  logic [5:0] seen_tag[2];
  logic [47:0] seen_next_pc[2];
  logic [15:0] seen_counters[2];
  logic [15:0] seen_lhist[2];
  logic [1:0] seen_conf[2];

  always @(posedge clk) begin
    if (core_checking && pred_valid === 1'b1 && !seen[pred_thread]) begin
      seen[pred_thread] = 1'b1;
      seen_tag[pred_thread] = pred_tag;
      seen_next_pc[pred_thread] = pred_next_pc;
      seen_counters[pred_thread] = pred_counters;
      seen_lhist[pred_thread] = pred_lhist;
      seen_conf[pred_thread] = pred_conf;
    end
  end

  task automatic fetch(bit thread);
    int waited = 0;
    fetch_valid = 1'b1;
    fetch_thread = thread;
    fetch_pc = first_pc[thread];
    do begin
      @(posedge clk);
      waited++;
    end while (fetch_ready !== 1'b1 && waited < READY_LIMIT);
    #(CORE_PERIOD_NS / 2);
    fetch_valid = 1'b0;
    if (waited < READY_LIMIT)
      fetches++;
  endtask

  task automatic retire(bit thread);
    int waited = 0;
    retire_valid = 1'b1;
    retire_thread = thread;
    retire_pc = first_pc[thread];
    retire_outcome = 8'h10;
    retire_target = seen_next_pc[thread];
    retire_tag = seen_tag[thread];
    retire_counters = seen_counters[thread];
    retire_lhist = seen_lhist[thread];
    retire_conf = seen_conf[thread];
    do begin
      @(posedge clk);
      waited++;
    end while (retire_ready !== 1'b1 && waited < READY_LIMIT);
    #(CORE_PERIOD_NS / 2);
    retire_valid = 1'b0;
    if (waited < READY_LIMIT)
      retires++;
  endtask

  task automatic ring_read(logic [7:0] register);
    int waited = 0;
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hop = 7'd0;
    ring_in_reg = register;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_in_ready !== 1'b1 && waited < RING_LIMIT);
    #(RING_PERIOD_NS / 2);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_done === 1'b1) && waited < RING_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited < RING_LIMIT)
      ring_reads++;
  endtask

  initial begin
    wait (core_checking && ring_checking);
    @(negedge clk);
    fork
      begin
        fetch(1'b0);
        fetch(1'b1);
        for (int cycle = 0; cycle < PREDICTION_LIMIT && !(seen[0] && seen[1]); cycle++)
          @(negedge clk);
        for (int thread = 0; thread < 2; thread++) begin
          if (seen[thread])
            retire(thread[0]);
        end
        repeat (40) @(negedge clk);
      end
      begin
        @(negedge ring_clk);
        ring_read(8'h02);
        ring_read(8'h00);
      end
    join
    report();
    $finish;
  end

  initial begin
    #(20us);
    $display("RESET timeout");
    $finish;
  end

  function automatic void line(string name, int samples, int count);
    $display("RESET output %s samples %0d unknown %0d", name, samples, count);
  endfunction

  function automatic void report();
    line("fetch_ready", core_samples, unknown_fetch_ready);
    line("retire_ready", core_samples, unknown_retire_ready);
    line("pred_valid", core_samples, unknown_pred_valid);
    line("ring_in_ready", ring_samples, unknown_ring_in_ready);
    line("ring_out_valid", ring_samples, unknown_ring_out_valid);
    for (int chain = 0; chain < 8; chain++)
      line($sformatf("scan_out[%0d]", chain), chain < 7 ? core_samples : ring_samples, unknown_scan_out[chain]);
    $display("RESET traffic fetches %0d predictions %0d retires %0d ring_reads %0d first_unknown_ns %0d",
             fetches, int'(seen[0]) + int'(seen[1]), retires, ring_reads, first_unknown_ns);
    $display("RESET done");
  endfunction

endmodule
