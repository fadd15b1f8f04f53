`timescale 1ns/1fs

module bpu_tb;

  import bpu_model_pkg::*;
  import bpu_traffic_pkg::*;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_MISPREDICT0 = 8'h02;
  localparam logic [7:0] REG_MISPREDICT1 = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;

  localparam logic [47:0] BASE_THREAD0 = 48'h0000_0012_0000;
  localparam logic [47:0] BASE_THREAD1 = 48'h0000_0ABC_8000;
  localparam logic [47:0] PROBE_THREAD0 = 48'h0000_0012_9000;
  localparam logic [47:0] IDLE_THREAD0 = 48'h0000_0013_0000;
  localparam logic [47:0] IDLE_THREAD1 = 48'h0000_0ABD_8000;

  // A ready may fall with its reset input in the same cycle, so each step drives the reset first
  // and samples the ready this much later, still clear of every clock edge.
  localparam real SETTLE_NS = 0.01;

  typedef struct {
    bit          write;
    bit          done;
    logic [6:0]  hop;
    logic [7:0]  register;
    logic [31:0] data;
    int          id;
  } packet_t;

  typedef struct {
    packet_t packet;
    int      counter_id;
    real     accept_ns;
  } node_entry_t;

  real clk_period_ns = 1.111;
  real clk_low_ns;
  real clk_high_ns;
  string test_name = "workload";
  int seed = 1;
  int max_errors = 1;
  real watchdog_ns = 40000.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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

  bpu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_thread    (fetch_thread),
    .fetch_pc        (fetch_pc),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .redirect_pc     (redirect_pc),
    .redirect_tag    (redirect_tag),
    .pred_valid      (pred_valid),
    .pred_thread     (pred_thread),
    .pred_next_pc    (pred_next_pc),
    .pred_dir        (pred_dir),
    .pred_tag        (pred_tag),
    .pred_counters   (pred_counters),
    .pred_lhist      (pred_lhist),
    .pred_conf       (pred_conf),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready),
    .retire_thread   (retire_thread),
    .retire_pc       (retire_pc),
    .retire_outcome  (retire_outcome),
    .retire_target   (retire_target),
    .retire_tag      (retire_tag),
    .retire_counters (retire_counters),
    .retire_lhist    (retire_lhist),
    .retire_conf     (retire_conf),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_done    (ring_in_done),
    .ring_in_hop     (ring_in_hop),
    .ring_in_reg     (ring_in_reg),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_done   (ring_out_done),
    .ring_out_hop    (ring_out_hop),
    .ring_out_reg    (ring_out_reg),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .refill_in       (refill_in),
    .refill_out      (refill_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bpu_model model;
  bpu_traffic traffic;
  bpu_random ring_random;
  bpu_random test_random;

  bit clock_running = 1'b0;
  bit ring_clock_running = 1'b0;
  int cycle = 0;
  bit core_reset_request = 1'b1;
  logic [551:0] refill_sent [4];

  int ring_cycle = 0;
  bit ring_reset_request = 1'b1;
  bit ring_reset_last_edge = 1'b0;
  bit ring_checks = 1'b0;
  int out_ready_percent = 100;
  packet_t send_queue [$];
  bit upstream_valid = 1'b0;
  packet_t upstream_packet;
  node_entry_t node [$];
  bit delivered [int];
  bit lost [int];
  logic [31:0] responses [int];
  real accept_times [int];
  int next_packet_id = 0;
  int ring_transfers_in = 0;
  int ring_transfers_out = 0;
  int ring_release_cycle = -1;
  int first_accept_after_reset = -1;
  int ring_stall_cycles = 0;
  bit ring_ready_seen = 1'b0;

  int thread0_predictions [$];
  block_t recent_blocks [$];
  bit ring_activity_done = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500000.0 + 0.5) / 1000000.0;
    clk_low_ns = $floor(clk_period_ns * 1000000.0 + 0.5) / 1000000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      clock_running = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock is offset by a quarter picosecond, so that no ring edge falls on a clk
  // edge and both simulators order every event alike.
  initial begin
    #2.34525;
    forever begin
      #5.0 ring_clk = 1'b1;
      ring_clock_running = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  always @(negedge clk)
    if (clock_running)
      core_step();

  always @(negedge ring_clk)
    if (ring_clock_running)
      ring_step();

  function automatic void finish_pass();
    $display("BENCH PASS");
    $finish(0);
  endfunction

  function automatic void finish_fail();
    $display("%0d mismatches in test %s", mismatches, test_name);
    $display("BENCH FAIL");
    $error("test %s failed", test_name);
    $finish(0);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      mismatch(message);
  endfunction

  // core clock step: check cycle n, drive cycle n, model edge n
  task automatic core_step();
    outputs_t observed;
    inputs_t request;
    real edge_ns = $realtime + clk_low_ns;
    cycle++;

    request.reset_n = !core_reset_request;
    rst_n = request.reset_n;
    #(SETTLE_NS);
    if (model.reset_seen && model.reset_edge < cycle - 1 &&
        $isunknown({fetch_ready, retire_ready, pred_valid, pred_thread, pred_next_pc, pred_dir, pred_tag,
                    pred_counters, pred_lhist, pred_conf}))
      mismatch($sformatf("cycle %0d: unknown value on a core output", cycle));
    observed.fetch_ready = fetch_ready === 1'b1;
    observed.retire_ready = retire_ready === 1'b1;
    observed.valid = pred_valid === 1'b1;
    observed.thread = pred_thread === 1'b1;
    observed.next_pc = pred_next_pc;
    observed.direction = pred_dir;
    observed.tag = pred_tag;
    observed.counters = pred_counters;
    observed.local_history = pred_lhist;
    observed.confidence = pred_conf;
    model.check_outputs(cycle, observed, request.reset_n);
    if (model.block_ready) begin
      traffic.on_prediction(model.last_block);
      note_block(model.last_block);
    end

    if (cycle > 3 && refill_out !== refill_sent[(cycle - 2) & 3])
      mismatch($sformatf("cycle %0d: refill_out is not refill_in of two cycles before", cycle));
    for (int i = 0; i < 552; i += 32)
      refill_in[i +: 32] = test_random.next();
    refill_sent[cycle & 3] = refill_in;

    traffic.decide(cycle, observed.fetch_ready, request);
    if (!request.reset_n)
      traffic.core_reset();
    fetch_valid = request.fetch_valid;
    fetch_thread = request.fetch_thread;
    fetch_pc = request.fetch_pc;
    redirect_valid = request.redirect_valid;
    redirect_thread = request.redirect_thread;
    redirect_pc = request.redirect_pc;
    redirect_tag = request.redirect_tag;
    retire_valid = request.retire_valid;
    retire_thread = request.retire_thread;
    retire_pc = request.retire_pc;
    retire_outcome = request.retire_outcome;
    retire_target = request.retire_target;
    retire_tag = request.retire_tag;
    retire_counters = request.retire_counters;
    retire_lhist = request.retire_lhist;
    retire_conf = request.retire_conf;
    model.apply_edge(cycle, edge_ns, request, observed);

    if (mismatches >= max_errors)
      finish_fail();
  endtask

  function automatic node_entry_t node_accept(packet_t packet, real accept_ns);
    node_entry_t entry;
    entry.packet = packet;
    entry.counter_id = -1;
    entry.accept_ns = accept_ns;
    accept_times[packet.id] = accept_ns;
    if (!packet.done && packet.hop == 7'd0) begin
      logic [31:0] value = model.ring.access(packet.write, packet.register, packet.data, accept_ns, entry.counter_id);
      entry.packet.done = 1'b1;
      if (!packet.write)
        entry.packet.data = value;
    end else if (!packet.done)
      entry.packet.hop = packet.hop - 7'd1;
    return entry;
  endfunction

  function automatic void check_ring_output();
    node_entry_t expected = node[0];
    string detail;
    if (ring_out_write !== expected.packet.write || ring_out_done !== expected.packet.done ||
        ring_out_hop !== expected.packet.hop || ring_out_reg !== expected.packet.register)
      mismatch($sformatf("ring cycle %0d: packet %0d leaves as write %b done %b hop %0d reg %h, expected write %b done %b hop %0d reg %h",
                         ring_cycle, expected.packet.id, ring_out_write, ring_out_done, ring_out_hop, ring_out_reg,
                         expected.packet.write, expected.packet.done, expected.packet.hop, expected.packet.register));
    else if (expected.counter_id >= 0) begin
      if (!model.ring.check_count(expected.counter_id, expected.accept_ns, ring_out_data, detail))
        mismatch($sformatf("ring cycle %0d: counter %0d read %0d, %s", ring_cycle, expected.counter_id,
                           ring_out_data, detail));
    end else if (ring_out_data !== expected.packet.data)
      mismatch($sformatf("ring cycle %0d: packet %0d reg %h leaves with data %h, expected %h", ring_cycle,
                         expected.packet.id, ring_out_reg, ring_out_data, expected.packet.data));
  endfunction

  // ring clock step: check ring cycle m, drive it, follow the node through edge m
  task automatic ring_step();
    bit out_transfer;
    bit in_transfer;
    real edge_ns = $realtime + 5.0;
    ring_cycle++;

    if (ring_checks) begin
      bit expected_valid = !ring_reset_last_edge && node.size() >= 1;
      if ($isunknown({ring_out_valid, ring_out_write, ring_out_done, ring_out_hop, ring_out_reg, ring_out_data}))
        mismatch($sformatf("ring cycle %0d: unknown value on a ring output", ring_cycle));
      if (ring_reset_last_edge && {ring_out_write, ring_out_done, ring_out_hop, ring_out_reg, ring_out_data} !== '0)
        mismatch($sformatf("ring cycle %0d: ring outputs not 0 after a ring reset edge", ring_cycle));
      if (ring_out_valid !== expected_valid)
        mismatch($sformatf("ring cycle %0d: ring_out_valid %b, expected %b with %0d packets held", ring_cycle,
                           ring_out_valid, expected_valid, node.size()));
      else if (expected_valid)
        check_ring_output();
    end

    ring_rst_n = !ring_reset_request;
    #(SETTLE_NS);
    ring_ready_seen = ring_in_ready === 1'b1;
    if (ring_rst_n === 1'b0) begin
      if (ring_in_ready !== 1'b0)
        mismatch($sformatf("ring cycle %0d: ring_in_ready %b with ring_rst_n low", ring_cycle, ring_in_ready));
    end else if (ring_checks) begin
      bit expected_ready = !ring_reset_last_edge && node.size() <= 1;
      if (ring_in_ready !== expected_ready)
        mismatch($sformatf("ring cycle %0d: ring_in_ready %b, expected %b with %0d packets held", ring_cycle,
                           ring_in_ready, expected_ready, node.size()));
    end

    if (!upstream_valid && send_queue.size() > 0) begin
      upstream_packet = send_queue.pop_front();
      upstream_valid = 1'b1;
    end
    ring_in_valid = upstream_valid;
    ring_in_write = upstream_valid ? upstream_packet.write : ring_random.next() & 1;
    ring_in_done = upstream_valid ? upstream_packet.done : ring_random.next() & 1;
    ring_in_hop = upstream_valid ? upstream_packet.hop : 7'(ring_random.next());
    ring_in_reg = upstream_valid ? upstream_packet.register : 8'(ring_random.next());
    ring_in_data = upstream_valid ? upstream_packet.data : ring_random.next();
    ring_out_ready = ring_stall_cycles > 0 ? 1'b0 : ring_random.chance(out_ready_percent);
    if (ring_stall_cycles > 0)
      ring_stall_cycles--;

    out_transfer = ring_out_valid === 1'b1 && ring_out_ready && node.size() > 0;
    in_transfer = upstream_valid && ring_in_ready === 1'b1;
    if (out_transfer) begin
      delivered[node[0].packet.id] = 1'b1;
      responses[node[0].packet.id] = ring_out_data;
      void'(node.pop_front());
      ring_transfers_out++;
    end
    if (!ring_rst_n) begin
      if (in_transfer) begin
        lost[upstream_packet.id] = 1'b1;
        upstream_valid = 1'b0;
      end
      foreach (node[i])
        lost[node[i].packet.id] = 1'b1;
      node.delete();
      model.ring.ring_reset(edge_ns, !ring_reset_last_edge);
      ring_reset_last_edge = 1'b1;
      ring_checks = 1'b1;
      first_accept_after_reset = -1;
    end else begin
      if (ring_reset_last_edge)
        ring_release_cycle = ring_cycle;
      if (in_transfer) begin
        node.push_back(node_accept(upstream_packet, edge_ns));
        upstream_valid = 1'b0;
        ring_transfers_in++;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = ring_cycle;
      end
      ring_reset_last_edge = 1'b0;
    end

    if (mismatches >= max_errors)
      finish_fail();
  endtask

  task automatic ring_send(bit write, logic [7:0] register, logic [31:0] data, logic [6:0] hop, bit done,
                           output int id);
    packet_t packet;
    packet.write = write;
    packet.done = done;
    packet.hop = hop;
    packet.register = register;
    packet.data = data;
    packet.id = next_packet_id;
    next_packet_id++;
    send_queue.push_back(packet);
    id = packet.id;
  endtask

  // a clear that the previous node offers before anything else queued
  task automatic clear_first(logic [7:0] register);
    packet_t packet;
    packet.write = 1'b1;
    packet.done = 1'b0;
    packet.hop = 7'd0;
    packet.register = register;
    packet.data = 32'd0;
    packet.id = next_packet_id;
    next_packet_id++;
    send_queue.push_front(packet);
  endtask

  task automatic ring_wait(int id);
    while (!delivered.exists(id) && !lost.exists(id))
      @(posedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value);
    int id;
    ring_send(1'b0, register, ring_random.next(), 7'd0, 1'b0, id);
    ring_wait(id);
    value = responses.exists(id) ? responses[id] : 32'hDEAD_DEAD;
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] data);
    int id;
    ring_send(1'b1, register, data, 7'd0, 1'b0, id);
    ring_wait(id);
  endtask

  // a configuration write is certain in the core 5 ring cycles after it is accepted
  task automatic ring_settle();
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic clear_and_read(logic [7:0] register, logic [31:0] data);
    int id;
    int first;
    ring_send(1'b1, register, data, 7'd0, 1'b0, id);
    ring_send(1'b0, register, 32'h0, 7'd0, 1'b0, first);
    for (int i = 0; i < 9; i++)
      ring_send(1'b0, register, 32'h0, 7'd0, 1'b0, id);
    ring_wait(id);
    require(responses[first] == 32'd0, $sformatf("register %h read right after its clear is not 0", register));
  endtask

  task automatic ring_read_all();
    logic [31:0] value;
    for (int register = 0; register < 5; register++)
      ring_read(8'(register), value);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_initialized();
    while (!model.initialized)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic bring_up();
    repeat (3) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    repeat (8) @(posedge clk);
    core_reset_request = 1'b0;
    wait_initialized();
  endtask

  // threads that predict their own path, so that no redirect or error follows
  task automatic quiesce_traffic();
    traffic.interrupt_per_mille = 0;
    for (int t = 0; t < 2; t++)
      if (traffic.mode[t] == MODE_PROGRAM)
        traffic.mode[t] = MODE_FOLLOW;
    while (traffic.redirect_pending[0] || traffic.redirect_pending[1] || !traffic.quiet())
      @(posedge clk);
  endtask

  // quiet traffic, then the counters read exactly
  task automatic quiesce_and_read_counters();
    quiesce_traffic();
    repeat (9) @(posedge ring_clk);
    ring_read_all();
  endtask

  task automatic exact_read(logic [7:0] register, int counter_id);
    int id;
    int count;
    ring_send(1'b0, register, ring_random.next(), 7'd0, 1'b0, id);
    ring_wait(id);
    require(delivered.exists(id) && model.ring.count_exact(counter_id, accept_times[id], count),
            $sformatf("counter %0d read in quiet traffic allows more than one count", counter_id));
  endtask

  // The counters are cleared and read with no event near either access, so that each read
  // allows one count. Thread 0 takes at least 48 redirects in between, so that a count that
  // goes wrong only after some tens of events still shows.
  task automatic exact_counter_reads();
    int first;
    quiesce_traffic();
    ring_write(REG_MISPREDICT0, 32'd0);
    ring_write(REG_MISPREDICT1, 32'd0);
    ring_write(REG_ERRORS, 32'd0);
    ring_settle();
    first = model.mispredicts[0];
    if (traffic.programs[0] != null && traffic.programs[1] != null) begin
      restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_PROGRAM);
      restart_thread(1'b1, traffic.programs[1].block_pc(0), MODE_PROGRAM);
      for (int i = 0; i < 2000 && model.mispredicts[0] - first < 48; i++)
        @(posedge clk);
      quiesce_traffic();
    end
    for (int i = 0; i < 16 || model.mispredicts[0] - first < 48; i++) begin
      @(posedge clk);
      force_redirect(i % 4 == 3, 6'd63, 48'h5000, 1'b0);
      @(posedge clk);
    end
    quiesce_traffic();
    repeat (8) @(posedge ring_clk);
    exact_read(REG_MISPREDICT0, COUNTER_MISPREDICT0);
    exact_read(REG_MISPREDICT1, COUNTER_MISPREDICT1);
    exact_read(REG_ERRORS, COUNTER_ERRORS);
  endtask

  function automatic int phase_cycle(int earliest, bit thread);
    int first = model.first_high_edge;
    return (((earliest - first) % 2) == int'(thread)) ? earliest : earliest + 1;
  endfunction

  function automatic bpu_program make_program(logic [47:0] base, int blocks, int segments, logic [63:0] program_seed,
                                              int mix);
    int kinds [$];
    case (mix)
      1: begin
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_JUMP);
        kinds.push_back(KIND_LOOP);
        kinds.push_back(KIND_BIASED);
        kinds.push_back(KIND_PATTERN);
      end
      2: begin
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_RANDOM);
        kinds.push_back(KIND_RANDOM);
        kinds.push_back(KIND_ALTERNATE);
        kinds.push_back(KIND_BIASED);
      end
      3: begin
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_BIASED);
        kinds.push_back(KIND_RANDOM);
        kinds.push_back(KIND_PATTERN);
        kinds.push_back(KIND_LOOP);
        kinds.push_back(KIND_ALTERNATE);
      end
      default: begin
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_STRAIGHT);
        kinds.push_back(KIND_JUMP);
        kinds.push_back(KIND_LOOP);
        kinds.push_back(KIND_LOOP);
        kinds.push_back(KIND_ALTERNATE);
        kinds.push_back(KIND_BIASED);
        kinds.push_back(KIND_BIASED);
        kinds.push_back(KIND_RANDOM);
        kinds.push_back(KIND_PATTERN);
      end
    endcase
    begin
      bpu_program code = new(base, blocks, segments, program_seed, kinds);
      return code;
    end
  endfunction

  task automatic start_programs(int blocks, int mix);
    traffic.programs[0] = make_program(BASE_THREAD0, blocks, 2, 64'(seed) * 64'd7 + 64'd1, mix);
    traffic.programs[1] = make_program(BASE_THREAD1, blocks, 2, 64'(seed) * 64'd7 + 64'd2, mix);
    for (int t = 0; t < 2; t++) begin
      traffic.mode[t] = MODE_PROGRAM;
      traffic.start(t, traffic.programs[t].block_pc(0));
    end
  endtask

  task automatic force_fetch(bit thread, logic [47:0] pc);
    traffic.forced_fetch_request.fetch_thread = thread;
    traffic.forced_fetch_request.fetch_pc = pc;
    traffic.forced_fetch = 1'b1;
  endtask

  // fetch request, then the new mode from the request's own path on
  task automatic restart_thread(bit thread, logic [47:0] pc, int mode);
    @(posedge clk);
    force_fetch(thread, pc);
    while (traffic.forced_fetch)
      @(posedge clk);
    traffic.mode[thread] = mode;
  endtask

  task automatic force_redirect(bit thread, logic [5:0] tag, logic [47:0] pc, bit effective);
    traffic.forced_redirect_request.redirect_thread = thread;
    traffic.forced_redirect_request.redirect_tag = tag;
    traffic.forced_redirect_request.redirect_pc = pc;
    traffic.forced_redirect_effective = effective;
    traffic.forced_redirect = 1'b1;
  endtask

  task automatic force_retire(bit thread, logic [47:0] pc, logic [7:0] outcome, logic [47:0] target, logic [5:0] tag,
                              logic [15:0] counters, logic [15:0] lhist, logic [1:0] conf);
    traffic.forced_retire_request.retire_thread = thread;
    traffic.forced_retire_request.retire_pc = pc;
    traffic.forced_retire_request.retire_outcome = outcome;
    traffic.forced_retire_request.retire_target = target;
    traffic.forced_retire_request.retire_tag = tag;
    traffic.forced_retire_request.retire_counters = counters;
    traffic.forced_retire_request.retire_lhist = lhist;
    traffic.forced_retire_request.retire_conf = conf;
    traffic.forced_retire = 1'b1;
  endtask

  // retire a recorded block of a manual thread, as the fetch unit would
  task automatic force_retire_block(bit thread, int position, logic [7:0] outcome, logic [47:0] target);
    inflight_t entry = traffic.inflight[thread][position];
    force_retire(thread, entry.block.pc, outcome, target, entry.block.tag, entry.block.prediction.counters,
                 entry.block.prediction.local_history, entry.block.prediction.confidence);
  endtask

  task automatic force_retire_confident(bit thread, inflight_t entry, logic [7:0] outcome, logic [47:0] target);
    force_retire(thread, entry.block.pc, outcome, target, entry.block.tag, entry.block.prediction.counters,
                 entry.block.prediction.local_history, 2'd3);
  endtask

  // redirect and retire of one block in one cycle, then one cycle apart
  task automatic same_block_cases(bit thread);
    inflight_t head = traffic.inflight[thread][0];
    force_redirect(thread, head.block.tag, head.block.pc, 1'b1);
    force_retire_confident(thread, head, 8'h80, head.block.pc);
    wait_cycles(30);

    head = traffic.inflight[thread][0];
    force_redirect(thread, head.block.tag, head.block.pc, 1'b1);
    @(posedge clk);
    force_retire_confident(thread, head, 8'h80, head.block.pc);
    wait_cycles(30);
  endtask

  // redirect and retire of one block in one cycle on every checkpoint in turn
  task automatic flag_sweep(bit thread);
    for (int i = 0; i <= CHECKPOINTS; i++) begin
      inflight_t head;
      while (traffic.inflight[thread].size() == 0)
        @(posedge clk);
      head = traffic.inflight[thread][0];
      force_redirect(thread, head.block.tag, head.block.pc, 1'b1);
      force_retire_confident(thread, head, 8'h80, head.block.pc);
      wait_cycles(6);
    end
  endtask

  // statistics of the runs that need more than the model counts
  logic [47:0] watched_pc [2];
  int watched_predictions [2];
  int watched_bypasses [2];
  int watched_late_bypasses [2];
  int watched_after_exit;
  int watched_after_exit_bypass;
  bit watch_late;

  function automatic void note_block(block_t block);
    if (block.thread == 1'b0)
      thread0_predictions.push_back(block.cycle);
    if (thread0_predictions.size() > 64)
      void'(thread0_predictions.pop_front());
    recent_blocks.push_back(block);
    if (recent_blocks.size() > 64)
      void'(recent_blocks.pop_front());
    for (int i = 0; i < 2; i++) begin
      if (block.thread == 1'b0 && {block.pc[47:5], 5'b0} == watched_pc[i]) begin
        watched_predictions[i]++;
        if (block.prediction.bypass)
          watched_bypasses[i]++;
        if (block.prediction.bypass && watch_late)
          watched_late_bypasses[i]++;
        if (i == 1 && block.prediction.hit && block.prediction.stored_confidence == 2'd0) begin
          watched_after_exit++;
          if (block.prediction.bypass)
            watched_after_exit_bypass++;
        end
      end
    end
  endfunction

  function automatic bit find_block(bit thread, int target_cycle, output block_t found);
    foreach (recent_blocks[i])
      if (recent_blocks[i].thread == thread && recent_blocks[i].cycle == target_cycle) begin
        found = recent_blocks[i];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit thread0_predicted_in(int target_cycle);
    foreach (thread0_predictions[i])
      if (thread0_predictions[i] == target_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void print_common_figures();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE predictions %0d", model.predictions);
    $display("FIGURE retires %0d", model.applied_retires);
    $display("FIGURE redirects %0d", model.effective_redirects + model.ignored_redirects + model.dropped_redirects);
  endfunction

  task automatic test_workload();
    int window_cycles = 1000;
    int window_predictions;
    int window_redirects;
    real rate;
    logic [31:0] value;
    bring_up();
    start_programs(40, 0);
    traffic.interrupt_per_mille = 2;

    fork
      begin
        repeat (60) @(posedge ring_clk);
        ring_write(REG_THRESHOLD, 32'd1);
        repeat (60) @(posedge ring_clk);
        ring_write(REG_CTRL, 32'hB);
        repeat (40) @(posedge ring_clk);
        ring_write(REG_CTRL, 32'hF);
        ring_write(REG_THRESHOLD, 32'd2);
        ring_activity_done = 1'b1;
      end
      begin
        repeat (30) begin
          repeat (13) @(posedge ring_clk);
          ring_read(REG_MISPREDICT0 + 8'(ring_random.below(3)), value);
        end
      end
    join_none
    wait_cycles(1500);

    traffic.interrupt_per_mille = 0;
    traffic.mode[0] = MODE_FOLLOW;
    traffic.mode[1] = MODE_FOLLOW;
    traffic.retire_latency_min = 10;
    traffic.retire_latency_max = 14;
    while (traffic.redirect_pending[0] || traffic.redirect_pending[1])
      @(posedge clk);
    wait_cycles(40);
    window_predictions = model.predictions;
    window_redirects = traffic.redirects_issued[0] + traffic.redirects_issued[1];
    wait_cycles(window_cycles);
    window_predictions = model.predictions - window_predictions;
    require(traffic.redirects_issued[0] + traffic.redirects_issued[1] == window_redirects,
            "redirect inside the measurement window");
    require(model.threads[0].running && model.threads[1].running, "a thread stopped in the measurement window");
    rate = 100.0 * window_predictions / window_cycles;

    traffic.mode[0] = MODE_PROGRAM;
    traffic.mode[1] = MODE_PROGRAM;
    traffic.retire_latency_min = 6;
    traffic.retire_latency_max = 24;
    traffic.interrupt_per_mille = 2;
    wait_cycles(1800);
    while (!ring_activity_done)
      @(posedge clk);
    quiesce_and_read_counters();

    require(model.errors == 0, "the workload caused error events");
    require(traffic.history_checks > 1000, "too few retires checked");
    $display("FIGURE prediction_rate_pct %0.1f", rate);
    $display("FIGURE mispredicted_blocks %0d", traffic.mispredicted_blocks[0] + traffic.mispredicted_blocks[1]);
    $display("FIGURE brt_hit_rate_pct %0.1f", 100.0 * (model.hits_thread[0] + model.hits_thread[1]) / model.predictions);
    print_common_figures();
  endtask

  // a thread 0 entry of this confidence whose result is the complement of the counters that
  // its next lookup reads, so the threshold alone decides that lookup's direction
  task automatic confidence_probe(logic [47:0] pc, logic [1:0] confidence);
    logic [47:0] target = pc + 48'h400;
    logic [63:0] history;
    logic [15:0] counters;
    logic [7:0] outcome;
    force_fetch(1'b0, target);
    while (traffic.forced_fetch || traffic.inflight[0].size() == 0)
      @(posedge clk);

    // The outcome is never 0, so the LHT entry reads 1 at the lookup. The retire's own PHT
    // write has lfold 0 and thread 1's retires are held, so these counters stay as read here.
    history = {model.threads[0].committed[61:0], target[6:5]};
    counters = model.tables.read_pht({fold_global(history), fold_local(16'd1)}, cycle + 64, 1'b0);
    for (int i = 0; i < 8; i++)
      outcome[i] = !counters[2*i + 1];
    if (outcome == 8'd0)
      outcome = 8'h7F;
    force_retire(1'b0, pc, outcome, target, traffic.inflight[0][0].block.tag, 16'h5555, 16'h0000, confidence);
    while (traffic.forced_retire)
      @(posedge clk);
    wait_cycles(2);
    force_fetch(1'b0, pc);
    wait_cycles(12);
  endtask

  // lookups that the threshold decides, on entries of confidence 1 and 2
  task automatic threshold_probes();
    traffic.mode[0] = MODE_MANUAL;
    traffic.retire_hold[1] = 1'b1;
    confidence_probe(PROBE_THREAD0, 2'd1);
    confidence_probe(PROBE_THREAD0 + 48'h40, 2'd2);
    traffic.retire_hold[1] = 1'b0;
  endtask

  task automatic test_reset_core();
    int sensitive;
    logic [31:0] value;
    bring_up();
    start_programs(40, 0);
    ring_write(REG_THRESHOLD, 32'd1);
    ring_settle();
    wait_cycles(700);

    @(posedge clk);
    core_reset_request = 1'b1;
    @(posedge clk);
    force_fetch(1'b0, traffic.programs[0].block_pc(3));
    force_retire(1'b1, traffic.programs[1].block_pc(5), 8'h80, traffic.programs[1].block_pc(9), 6'd5,
                 16'hFFFF, 16'h0000, 2'd3);
    force_redirect(1'b1, 6'd2, 48'h1000, 1'b0);
    fork
      begin
        ring_read_all();
      end
      begin
        wait_cycles(6);
      end
    join
    core_reset_request = 1'b0;
    force_redirect(1'b1, 6'd3, traffic.programs[1].block_pc(2), 1'b0);
    ring_read_all();
    wait_initialized();
    require(traffic.forced_retire_cycle == model.ready_cycle,
            $sformatf("held retire accepted in cycle %0d, initialization ended in cycle %0d",
                      traffic.forced_retire_cycle, model.ready_cycle));
    require(model.ready_cycle == model.first_high_edge + 128, "ready did not rise in cycle s+128");
    traffic.start(1'b1, traffic.programs[1].block_pc(5));
    sensitive = model.threshold_sensitive;
    threshold_probes();
    restart_thread(1'b0, traffic.programs[0].block_pc(3), MODE_PROGRAM);
    wait_cycles(900);
    require(model.threshold_sensitive > sensitive, "no prediction showed the threshold written before the core reset");

    // The second reset comes with both threads disabled, so that no lookup is in flight. The
    // threads first move to code that the BRT has never held, because a hit whose target was
    // never written predicts next PC 0 and would leave nothing for the reset to clear.
    restart_thread(1'b0, IDLE_THREAD0, MODE_FOLLOW);
    restart_thread(1'b1, IDLE_THREAD1, MODE_FOLLOW);
    ring_write(REG_CTRL, 32'hC);
    ring_settle();
    wait_cycles(20);
    require(pred_next_pc !== 48'd0, "prediction outputs already 0 before the idle reset");
    @(posedge clk);
    core_reset_request = 1'b1;
    fork
      begin
        ring_write(REG_THRESHOLD, 32'd3);
        ring_write(REG_CTRL, 32'hF);
        ring_read(REG_THRESHOLD, value);
      end
      begin
        wait_cycles(10);
      end
    join
    core_reset_request = 1'b0;
    wait_initialized();
    model.reference_config = {2'd1, 4'hF};
    sensitive = model.threshold_sensitive;
    start_programs(40, 0);
    while (traffic.start_pending[0])
      @(posedge clk);
    threshold_probes();
    restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_PROGRAM);
    wait_cycles(900);
    require(model.threshold_sensitive > sensitive, "no prediction showed the threshold written in core reset");
    model.reference_config = DEFAULT_CONFIG;
    quiesce_and_read_counters();
    print_common_figures();
  endtask

  task automatic test_reset_ring();
    int sensitive;
    int ids [$];
    int lost_count = 0;
    logic [31:0] value;
    bring_up();
    start_programs(40, 0);
    ring_write(REG_THRESHOLD, 32'd0);
    ring_write(REG_MISPREDICT0, 32'd0);
    ring_write(REG_MISPREDICT1, 32'd0);
    ring_write(REG_MISPREDICT1, 32'd0);
    ring_write(REG_ERRORS, 32'd0);
    ring_settle();
    wait_cycles(1500);
    require(model.threshold_sensitive > 0, "no prediction showed the configuration before the ring reset");
    ring_read(REG_MISPREDICT0, value);

    out_ready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      int id;
      int kind = ring_random.below(4);
      bit write = ring_random.next() & 1;
      logic [7:0] register = 8'(ring_random.below(6));
      logic [31:0] data = ring_random.next();
      int hop = ring_random.between(1, 9);
      if (kind == 0)
        ring_send(1'b0, register, data, 7'd0, 1'b0, id);
      else if (kind == 1)
        ring_send(1'b0, register, data, 7'(hop), 1'b0, id);
      else if (kind == 2)
        ring_send(1'b1, 8'h40, data, 7'd0, 1'b0, id);
      else
        ring_send(write, register, data, 7'(hop % 4), 1'b1, id);
      ids.push_back(id);
    end
    while (ring_transfers_in < 12)
      @(posedge ring_clk);
    ring_stall_cycles = 3;
    @(posedge ring_clk);
    ring_reset_request = 1'b1;
    $display("ring reset from ring cycle %0d, core cycle %0d", ring_cycle + 1, cycle);
    repeat (2) @(posedge ring_clk);
    clear_first(REG_MISPREDICT1);
    clear_first(REG_MISPREDICT0);
    @(posedge ring_clk);
    ring_reset_request = 1'b0;
    repeat (3) @(posedge ring_clk);
    require(first_accept_after_reset == ring_release_cycle + 1,
            $sformatf("held packet accepted in ring cycle %0d, reset released at ring edge %0d",
                      first_accept_after_reset, ring_release_cycle));
    foreach (ids[i])
      ring_wait(ids[i]);
    foreach (ids[i])
      if (lost.exists(ids[i]))
        lost_count++;
    require(lost_count >= 1 && lost_count <= 3, $sformatf("%0d packets lost at the ring reset", lost_count));
    out_ready_percent = 100;

    ring_read(REG_CTRL, value);
    ring_read(REG_THRESHOLD, value);
    ring_settle();
    model.reference_config = {2'd0, 4'hF};
    sensitive = model.threshold_sensitive;
    threshold_probes();
    restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_PROGRAM);
    wait_cycles(1500);
    require(model.threshold_sensitive > sensitive, "no prediction showed the default configuration after the ring reset");
    model.reference_config = DEFAULT_CONFIG;
    ring_read_all();
    exact_counter_reads();
    quiesce_and_read_counters();
    $display("FIGURE ring_packets_lost_at_reset %0d", lost_count);
    print_common_figures();
  endtask

  // A read offered in the first cycle of a ring reset, with the node empty and ready in the
  // cycle before, must stay with the previous node and be taken in the cycle after the first
  // edge with ring_rst_n high.
  task automatic reset_ring_ready_round(logic [7:0] register, int reset_cycles, output int accept_offset);
    int id;
    int reset_cycle;
    logic [31:0] written = register == REG_CTRL ? 32'h5 : 32'h0;
    logic [31:0] expected = register == REG_CTRL ? 32'hF : 32'h2;
    ring_write(register, written);
    ring_settle();
    @(posedge ring_clk);
    require(node.size() == 0 && !upstream_valid && send_queue.size() == 0 && ring_ready_seen,
            $sformatf("ring cycle %0d: node not empty and ready before the ring reset", ring_cycle));
    ring_send(1'b0, register, ring_random.next(), 7'd0, 1'b0, id);
    ring_reset_request = 1'b1;
    reset_cycle = ring_cycle + 1;
    repeat (reset_cycles) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    ring_wait(id);
    accept_offset = first_accept_after_reset - ring_release_cycle;
    require(!lost.exists(id), $sformatf("read of register %h offered in ring cycle %0d, the first of the ring reset, was lost",
                                        register, reset_cycle));
    if (lost.exists(id))
      return;
    require(ring_release_cycle == reset_cycle + reset_cycles,
            $sformatf("ring reset of ring cycles %0d to %0d released at ring edge %0d", reset_cycle,
                      reset_cycle + reset_cycles - 1, ring_release_cycle));
    require(accept_offset == 1,
            $sformatf("read held through the ring reset accepted in ring cycle %0d, first edge with ring_rst_n high %0d",
                      first_accept_after_reset, ring_release_cycle));
    require(responses[id] == expected, $sformatf("read of register %h after the ring reset returned %h, default %h",
                                                 register, responses[id], expected));
  endtask

  task automatic test_reset_ring_ready();
    int accept_offset;
    int rounds = 0;
    bring_up();
    reset_ring_ready_round(REG_CTRL, 2, accept_offset);
    rounds++;
    for (int i = 0; i < 5; i++) begin
      reset_ring_ready_round(i % 2 ? REG_CTRL : REG_THRESHOLD, ring_random.between(1, 4), accept_offset);
      rounds++;
    end
    ring_read_all();
    $display("FIGURE reset_ring_ready_rounds %0d", rounds);
    $display("FIGURE reset_ring_ready_accept_offset %0d", accept_offset);
    print_common_figures();
  endtask

  // A fetch request and a retire offered in the first cycle of a core reset must stay with the
  // sender and be accepted in cycle s+128. The retire writes a BRT entry for the fetch PC that
  // bypasses the counters, so the first prediction shows that both took effect.
  task automatic test_reset_core_ready();
    logic [47:0] pc = BASE_THREAD0 + 48'(test_random.below(64)) * 48'd32 + 48'(test_random.below(8)) * 48'd4;
    logic [47:0] target = BASE_THREAD0 + 48'h4000 + 48'(test_random.below(64)) * 48'd32;
    int reset_cycle;
    int release_edge;
    block_t first;
    logic [31:0] value;
    bring_up();
    wait_cycles(test_random.between(10, 40));

    @(posedge clk);
    core_reset_request = 1'b1;
    force_fetch(1'b0, pc);
    force_retire(1'b0, pc, 8'h80, target, 6'(test_random.below(64)), 16'(test_random.next()), 16'(test_random.next()),
                 2'd3);
    reset_cycle = cycle + 1;
    repeat (2) @(posedge clk);
    core_reset_request = 1'b0;
    release_edge = reset_cycle + 2;
    @(posedge clk);
    for (int i = 0; i < 200 && (traffic.forced_fetch || traffic.forced_retire); i++)
      @(posedge clk);
    require(model.first_high_edge == release_edge,
            $sformatf("core reset of cycles %0d and %0d released at edge %0d", reset_cycle, reset_cycle + 1,
                      model.first_high_edge));
    require(!traffic.forced_fetch && traffic.forced_fetch_cycle == release_edge + 128,
            $sformatf("fetch request offered from cycle %0d accepted in cycle %0d, s+128 is %0d", reset_cycle,
                      traffic.forced_fetch_cycle, release_edge + 128));
    require(!traffic.forced_retire && traffic.forced_retire_cycle == release_edge + 128,
            $sformatf("retire offered from cycle %0d accepted in cycle %0d, s+128 is %0d", reset_cycle,
                      traffic.forced_retire_cycle, release_edge + 128));
    wait_cycles(8);
    if (!find_block(1'b0, release_edge + 132, first))
      mismatch($sformatf("no thread 0 prediction in cycle s+132 (%0d)", release_edge + 132));
    else
      require(first.pc == pc && first.prediction.next_pc == target,
              $sformatf("first prediction at pc %h next_pc %h, the retire wrote pc %h target %h", first.pc,
                        first.prediction.next_pc, pc, target));

    quiesce_traffic();
    repeat (9) @(posedge ring_clk);
    ring_read(REG_ERRORS, value);
    require(value == 32'd1, $sformatf("ERRORS is %0d after one retire with no checkpoint allocated", value));
    $display("FIGURE reset_core_ready_accept_cycle %0d", traffic.forced_fetch_cycle - release_edge);
    $display("FIGURE reset_core_ready_first_prediction_cycle %0d", first.cycle - release_edge);
    $display("FIGURE reset_core_ready_errors %0d", value);
    print_common_figures();
  endtask

  localparam int CLEAR_REDIRECTS = 150;

  // redirects of tags that no checkpoint holds, one in each cycle from the next, threads alternating
  task automatic unallocated_redirects(int count);
    for (int i = 0; i < count; i++) begin
      force_redirect(1'(i % 2), 6'(test_random.between(48, 63)), test_random.address(), 1'b0);
      @(posedge clk);
    end
  endtask

  function automatic void require_stream_from_s(int counter_id);
    int expected = counter_id == COUNTER_ERRORS ? CLEAR_REDIRECTS : CLEAR_REDIRECTS / 2;
    int counted = model.ring.count_between(counter_id, model.first_high_ns, $realtime);
    require(counted == expected, $sformatf("%0d redirects of counter %0d sampled from edge s, the stream has %0d",
                                           counted, counter_id, expected));
  endfunction

  // reads of the reset_core_clear cases
  int clear_cases = 0;
  int clear_exact_cases = 0;
  int clear_exact_reads = 0;
  int clear_exact_redirects = 0;
  int clear_free_max = 0;

  // The read must include every event of the counter from counted_ns and none before from_ns.
  task automatic reset_clear_read(string label, int counter_id, real from_ns, real counted_ns);
    int id;
    int low;
    int high;
    real read_ns;
    logic [31:0] value;
    ring_send(1'b0, REG_MISPREDICT0 + 8'(counter_id), ring_random.next(), 7'd0, 1'b0, id);
    ring_wait(id);
    value = responses.exists(id) ? responses[id] : 32'hDEAD_DEAD;
    read_ns = accept_times[id];
    high = model.ring.count_between(counter_id, from_ns, read_ns);
    low = model.ring.count_between(counter_id, counted_ns, read_ns);
    $display("%s: counter %0d read %0d, %0d events from %.3f ns, %0d from %.3f ns", label, counter_id, value, high,
             from_ns, low, counted_ns);
    clear_cases++;
    if (high - low > clear_free_max)
      clear_free_max = high - low;
    if (low == high) begin
      clear_exact_cases++;
      clear_exact_reads += int'(value);
      clear_exact_redirects += high;
      require(value == 32'(high), $sformatf("%s: counter %0d read %0d, %0d redirects of it sampled from %.3f ns",
                                            label, counter_id, value, high, from_ns));
    end else
      require(value >= 32'(low) && value <= 32'(high),
              $sformatf("%s: counter %0d read %0d, %0d redirects of it sampled from %.3f ns, %0d from %.3f ns",
                        label, counter_id, value, high, from_ns, low, counted_ns));
  endtask

  // clear accepted at ring edge a, the core reset's first edge offset_cycles core cycles after
  // the first clk edge after a
  task automatic clear_before_reset(int counter_id, int offset_cycles);
    int id;
    real accept_ns;
    real reset_ns;
    @(posedge ring_clk);
    id = next_packet_id;
    clear_first(REG_MISPREDICT0 + 8'(counter_id));
    @(posedge ring_clk);
    require(accept_times.exists(id) && !lost.exists(id), "clear before the core reset not accepted at once");
    accept_ns = accept_times[id];
    @(posedge clk);
    repeat (offset_cycles - 1) @(posedge clk);
    core_reset_request = 1'b1;
    reset_ns = $realtime + clk_period_ns;
    repeat (24) @(posedge clk);
    core_reset_request = 1'b0;
    unallocated_redirects(CLEAR_REDIRECTS);
    repeat (10) @(posedge ring_clk);
    require(model.first_high_ns > reset_ns, "no core reset after the clear");
    require_stream_from_s(counter_id);
    reset_clear_read($sformatf("clear %.3f ns before the core reset", reset_ns - accept_ns), counter_id,
                     model.first_high_ns, model.first_high_ns > accept_ns + 5.0 * RING_PERIOD_NS ?
                     model.first_high_ns : accept_ns + 5.0 * RING_PERIOD_NS);
  endtask

  // clear accepted 5 ring cycles or more into a core reset, which stays 5 ring cycles more
  task automatic clear_in_reset(int counter_id);
    int id;
    real accept_ns;
    @(posedge clk);
    core_reset_request = 1'b1;
    repeat (ring_random.between(6, 8)) @(posedge ring_clk);
    id = next_packet_id;
    clear_first(REG_MISPREDICT0 + 8'(counter_id));
    @(posedge ring_clk);
    require(accept_times.exists(id) && !lost.exists(id), "clear in the core reset not accepted at once");
    accept_ns = accept_times[id];
    repeat (ring_random.between(5, 7)) @(posedge ring_clk);
    @(posedge clk);
    core_reset_request = 1'b0;
    unallocated_redirects(CLEAR_REDIRECTS);
    repeat (10) @(posedge ring_clk);
    require(model.first_high_ns > accept_ns + 5.0 * RING_PERIOD_NS, "clear window reaches the end of the core reset");
    require_stream_from_s(counter_id);
    reset_clear_read($sformatf("clear %.3f ns before the end of the core reset", model.first_high_ns - accept_ns),
                     counter_id, accept_ns, accept_ns + 5.0 * RING_PERIOD_NS);
  endtask

  // clear accepted at the first ring edge from delay_ns after edge s, while the redirects go on
  task automatic clear_in_initialization(int counter_id, real delay_ns);
    int id;
    real accept_ns;
    wait_cycles(test_random.below(9));
    @(posedge clk);
    core_reset_request = 1'b1;
    repeat (24) @(posedge clk);
    core_reset_request = 1'b0;
    fork
      unallocated_redirects(CLEAR_REDIRECTS);
      begin
        @(posedge clk);
        @(posedge ring_clk);
        while ($realtime + RING_PERIOD_NS < model.first_high_ns + delay_ns)
          @(posedge ring_clk);
        id = next_packet_id;
        clear_first(REG_MISPREDICT0 + 8'(counter_id));
        @(posedge ring_clk);
        require(accept_times.exists(id) && !lost.exists(id), "clear in initialization not accepted at once");
        accept_ns = accept_times[id];
      end
    join
    repeat (10) @(posedge ring_clk);
    require_stream_from_s(counter_id);
    reset_clear_read($sformatf("clear %.3f ns after edge s", accept_ns - model.first_high_ns), counter_id, accept_ns,
                     accept_ns + 5.0 * RING_PERIOD_NS);
  endtask

  // Clears next to a core reset, with a redirect in every cycle from edge s. A clear accepted 1
  // to 3 ring cycles before the reset's first edge is swept over that range in core-cycle steps.
  task automatic test_reset_core_clear();
    int first = ring_random.below(3);
    int sweep_first = int'($floor(RING_PERIOD_NS / clk_period_ns));
    int sweep_last = int'($floor(3.0 * RING_PERIOD_NS / clk_period_ns)) - 1;
    bring_up();
    for (int offset = sweep_first; offset <= sweep_last; offset++)
      clear_before_reset((first + offset) % 3, offset);
    for (int i = 0; i < 3; i++)
      clear_in_reset((first + i) % 3);
    for (int i = 0; i < 3; i++)
      clear_in_initialization((first + i) % 3, RING_PERIOD_NS * (1.0 + 0.5 * i));
    quiesce_and_read_counters();
    require(clear_exact_cases >= 3, $sformatf("only %0d of %0d reads allowed one count", clear_exact_cases, clear_cases));
    $display("FIGURE reset_core_clear_cases %0d", clear_cases);
    $display("FIGURE reset_core_clear_exact_cases %0d", clear_exact_cases);
    $display("FIGURE reset_core_clear_exact_reads %0d", clear_exact_reads);
    $display("FIGURE reset_core_clear_exact_redirects_from_s %0d", clear_exact_redirects);
    $display("FIGURE reset_core_clear_free_max %0d", clear_free_max);
    print_common_figures();
  endtask

  task automatic test_redirect_latency();
    int latency_before_wait;
    int retire_cycle;
    int count;
    bring_up();
    start_programs(40, 2);
    traffic.redirect_delay_min = 2;
    traffic.redirect_delay_max = 6;
    wait_cycles(1500);
    require(model.latency_count > 100, "too few redirects in the latency run");

    @(posedge clk);
    force_fetch(1'b0, traffic.programs[0].block_pc(1));
    traffic.mode[0] = MODE_MANUAL;
    while (model.threads[0].count < CHECKPOINTS - 1)
      @(posedge clk);
    wait_cycles(10);
    require(model.threads[0].count == CHECKPOINTS - 1, "thread did not stop with one checkpoint free");

    count = model.predictions_thread[0];
    force_redirect(1'b0, 6'((model.threads[0].allocation + CHECKPOINTS - 1) % CHECKPOINTS),
                   traffic.programs[0].block_pc(7), 1'b1);
    wait_cycles(12);
    require(model.threads[0].count == CHECKPOINTS, "redirect on the youngest block did not take the reserved checkpoint");
    require(model.predictions_thread[0] == count + 1, "thread 0 did not give exactly one block after the redirect");
    latency_before_wait = model.latency_max;

    count = model.predictions_thread[0];
    force_redirect(1'b0, 6'((model.threads[0].allocation + CHECKPOINTS - 1) % CHECKPOINTS),
                   traffic.programs[0].block_pc(11), 1'b1);
    wait_cycles(40);
    require(model.predictions_thread[0] == count, "thread 0 predicted with every checkpoint allocated");
    force_retire_block(1'b0, 0, 8'h00, fall_through(traffic.inflight[0][0].block.pc));
    while (traffic.forced_retire)
      @(posedge clk);
    retire_cycle = traffic.forced_retire_cycle;
    wait_cycles(8);
    require(thread0_predicted_in(retire_cycle + 4) || thread0_predicted_in(retire_cycle + 5),
            "waiting thread did not resume in cycle r+4 or r+5");

    restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_PROGRAM);
    wait_cycles(300);

    ring_write(REG_CTRL, 32'hD);
    ring_settle();
    @(posedge clk);
    force_fetch(1'b1, traffic.programs[1].block_pc(4));
    wait_cycles(50);
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    wait_cycles(300);

    require(latency_before_wait <= 5, $sformatf("redirect to first prediction took %0d cycles", latency_before_wait));
    quiesce_and_read_counters();
    $display("FIGURE redirect_latency_max_cycles %0d", latency_before_wait);
    $display("FIGURE redirects_timed %0d", model.latency_count);
    print_common_figures();
  endtask

  task automatic test_ordering();
    int expected_errors = 0;
    int expected_mispredicts [2] = '{0, 0};
    int mispredicts_before;
    int count;
    inflight_t head;
    bring_up();

    @(posedge clk);
    force_redirect(1'b1, 6'd0, 48'h2000, 1'b0);
    expected_errors++;
    expected_mispredicts[1]++;
    wait_cycles(2);
    start_programs(40, 0);
    wait_cycles(600);
    traffic.mode[1] = MODE_FOLLOW;

    @(posedge clk);
    force_fetch(1'b0, traffic.programs[0].block_pc(2));
    traffic.mode[0] = MODE_MANUAL;
    while (traffic.redirect_pending[0] || traffic.forced_fetch)
      @(posedge clk);
    mispredicts_before = model.mispredicts[0];
    wait_cycles(30);

    same_block_cases(1'b0);
    expected_mispredicts[0] += 2;
    flag_sweep(1'b0);
    expected_mispredicts[0] += CHECKPOINTS + 1;
    wait_cycles(20);

    // retire and fetch request of one thread in one cycle
    force_retire_block(1'b0, 0, traffic.inflight[0][0].outcome, traffic.inflight[0][0].actual_next);
    force_fetch(1'b0, traffic.programs[0].block_pc(6));
    wait_cycles(30);

    // retire to a thread with nothing allocated
    force_fetch(1'b0, traffic.programs[0].block_pc(9));
    @(posedge clk);
    force_retire(1'b0, traffic.programs[0].block_pc(9), 8'h04, traffic.programs[0].block_pc(20), 6'd17,
                 16'h1234, 16'h00FF, 2'd2);
    expected_errors++;
    wait_cycles(30);

    // redirects that name no allocated checkpoint
    force_redirect(1'b0, 6'd63, 48'h3003, 1'b0);
    expected_errors++;
    expected_mispredicts[0]++;
    @(posedge clk);
    @(posedge clk);
    force_redirect(1'b0, 6'((model.threads[0].allocation + 5) % CHECKPOINTS), 48'h3000, 1'b0);
    expected_errors++;
    expected_mispredicts[0]++;
    wait_cycles(20);

    // retire whose tag is not the oldest, then a retire of a redirected block out of order
    force_retire_block(1'b0, 1, traffic.inflight[0][1].outcome, traffic.inflight[0][1].actual_next);
    expected_errors++;
    wait_cycles(4);
    head = traffic.inflight[0][3];
    force_redirect(1'b0, head.block.tag, fall_through(head.block.pc), 1'b1);
    expected_mispredicts[0]++;
    wait_cycles(2);
    force_retire(1'b0, head.block.pc, 8'hC0, head.block.pc, head.block.tag, head.block.prediction.counters,
                 head.block.prediction.local_history, 2'd3);
    expected_errors++;
    wait_cycles(30);

    // fetch request and redirect of one thread in one cycle
    head = traffic.inflight[0][2];
    force_fetch(1'b0, traffic.programs[0].block_pc(12));
    force_redirect(1'b0, head.block.tag, traffic.programs[0].block_pc(30), 1'b0);
    expected_mispredicts[0]++;
    wait_cycles(30);

    // a dropped redirect counts no error, even with a tag that is not allocated
    force_fetch(1'b0, traffic.programs[0].block_pc(13));
    force_redirect(1'b0, 6'd63, traffic.programs[0].block_pc(31), 1'b0);
    expected_mispredicts[0]++;
    wait_cycles(30);

    // redirect, retire and fetch request of one thread in one cycle
    head = traffic.inflight[0][1];
    force_redirect(1'b0, head.block.tag, traffic.programs[0].block_pc(33), 1'b0);
    force_retire_block(1'b0, 0, traffic.inflight[0][0].outcome, traffic.inflight[0][0].actual_next);
    force_fetch(1'b0, traffic.programs[0].block_pc(14));
    expected_mispredicts[0]++;
    wait_cycles(30);

    // two retires of one block, the second no longer the oldest
    head = traffic.inflight[0][0];
    force_retire_block(1'b0, 0, 8'h40, head.block.pc | 48'h3);
    @(posedge clk);
    force_retire(1'b0, head.block.pc, 8'h02, fall_through(head.block.pc), head.block.tag, 16'hFFFF, 16'h8001, 2'd1);
    expected_errors++;
    wait_cycles(2);
    force_fetch(1'b0, head.block.pc | 48'h1);
    wait_cycles(30);

    // redirect to a thread whose enable is 0
    ring_write(REG_CTRL, 32'hE);
    ring_settle();
    count = model.predictions_thread[0];
    head = traffic.inflight[0][1];
    force_redirect(1'b0, head.block.tag, traffic.programs[0].block_pc(25) | 48'h2, 1'b1);
    expected_mispredicts[0]++;
    wait_cycles(30);
    require(model.predictions_thread[0] == count, "disabled thread predicted after a redirect");
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    wait_cycles(30);
    require(model.predictions_thread[0] > count, "thread did not resume after its enable returned");

    // two errors in one cycle
    force_redirect(1'b0, 6'd50, 48'h4000, 1'b0);
    force_retire_block(1'b0, 2, traffic.inflight[0][2].outcome, traffic.inflight[0][2].actual_next);
    expected_errors += 2;
    expected_mispredicts[0]++;
    wait_cycles(30);

    // fetch request of one thread and retire of the other in one cycle
    while (traffic.inflight[1].size() == 0 || traffic.inflight[1][0].eligible_cycle > cycle)
      @(posedge clk);
    force_fetch(1'b0, traffic.programs[0].block_pc(1));
    force_retire_block(1'b1, 0, traffic.inflight[1][0].outcome, traffic.inflight[1][0].actual_next);
    wait_cycles(20);

    restart_thread(1'b1, traffic.programs[1].block_pc(7), MODE_MANUAL);
    wait_cycles(30);
    same_block_cases(1'b1);
    flag_sweep(1'b1);
    restart_thread(1'b1, traffic.programs[1].block_pc(0), MODE_FOLLOW);
    wait_cycles(20);

    quiesce_and_read_counters();
    require(model.errors == expected_errors, $sformatf("model counted %0d errors, the cases give %0d",
                                                        model.errors, expected_errors));
    require(model.mispredicts[0] - mispredicts_before == expected_mispredicts[0],
            $sformatf("model counted %0d thread 0 redirects, the cases give %0d",
                      model.mispredicts[0] - mispredicts_before, expected_mispredicts[0]));
    $display("FIGURE ordering_errors %0d", model.errors);
    print_common_figures();
  endtask

  localparam int CASE_LHT_SAME = 0;
  localparam int CASE_LHT_OTHER = 1;
  localparam int CASE_BRT_TARGET = 2;
  localparam int CASE_BRT_MISS = 3;
  localparam int CASE_PHT_SAME = 4;
  localparam int CASE_PHT_OTHER = 5;

  task automatic collision_case(int kind);
    int block = test_random.below(80);
    int start_slot = test_random.below(8);
    logic [47:0] pc = traffic.programs[0].block_pc(block) | (48'(start_slot) << 2);
    logic [47:0] target = test_random.address();
    logic [5:0] tag = 6'(test_random.below(CHECKPOINTS));
    logic [15:0] counters = 16'(test_random.next());
    int fetch_cycle;
    int prediction_cycle;
    int retire_cycle;
    logic [15:0] local_history;
    logic [47:0] retire_address = pc;
    logic [7:0] outcome = 8'(test_random.next());
    logic [15:0] lhist = 16'(test_random.next());

    @(posedge clk);
    fetch_cycle = cycle + 1;
    prediction_cycle = phase_cycle(fetch_cycle + 4, 1'b0);
    retire_cycle = prediction_cycle - ((kind == CASE_PHT_SAME || kind == CASE_PHT_OTHER) ? 3 : 4);
    force_fetch(1'b0, pc);
    while (cycle < retire_cycle - 1)
      @(posedge clk);

    case (kind)
      CASE_LHT_SAME: retire_address = {test_random.address()} & ~48'h7FE0 | (pc & 48'h7FE0);
      CASE_LHT_OTHER: retire_address = pc ^ 48'h20;
      CASE_BRT_TARGET: outcome = 8'h80;
      CASE_BRT_MISS: outcome = 8'h00;
      default: begin
        local_history = model.tables.read_lht(1'b0, pc, prediction_cycle - 3, 1'b0);
        lhist = (kind == CASE_PHT_SAME) ? local_history : local_history ^ 16'h0001;
      end
    endcase
    force_retire(1'b0, retire_address, outcome, target, tag, counters, lhist, 2'd3);
    wait_cycles(10);
    require(thread0_predicted_in(prediction_cycle),
            $sformatf("no thread 0 prediction in cycle %0d after the fetch request in cycle %0d", prediction_cycle,
                      fetch_cycle));
  endtask

  task automatic test_collision();
    int collisions;
    bring_up();
    start_programs(40, 0);
    wait_cycles(400);
    traffic.mode[0] = MODE_MANUAL;
    for (int round = 0; round < 3; round++)
      for (int kind = 0; kind < 6; kind++)
        collision_case(kind);

    traffic.retire_enable = 1'b0;
    wait_cycles(4);
    ring_write(REG_CTRL, 32'h7);
    ring_settle();

    // Count from here, because a retire sampled before the write may still collide with a
    // lookup of its own thread that is checked up to four cycles later.
    collisions = model.tables.collisions_brt_target;
    traffic.retire_enable = 1'b1;
    collision_case(CASE_BRT_TARGET);
    require(model.tables.collisions_brt_target == collisions, "collision counted with the update enable off");
    traffic.retire_enable = 1'b0;
    wait_cycles(4);
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    traffic.retire_enable = 1'b1;
    collision_case(CASE_BRT_TARGET);

    require(model.tables.collisions_pht_same > 0, "no PHT collision on the read slice");
    require(model.tables.collisions_pht_other > 0, "no PHT collision on another slice");
    require(model.tables.collisions_lht_same > 0, "no LHT collision on the read slice");
    require(model.tables.collisions_lht_other > 0, "no LHT collision on another slice");
    require(model.tables.collisions_brt_target > 0, "no BRT collision with the target written");
    require(model.tables.collisions_brt_miss > 0, "no BRT collision without the target");
    $display("FIGURE collisions_pht %0d", model.tables.collisions_pht_same + model.tables.collisions_pht_other);
    $display("FIGURE collisions_lht %0d", model.tables.collisions_lht_same + model.tables.collisions_lht_other);
    $display("FIGURE collisions_brt %0d", model.tables.collisions_brt_target + model.tables.collisions_brt_miss);
    restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_FOLLOW);
    exact_counter_reads();
    quiesce_and_read_counters();
    print_common_figures();
  endtask

  // a retire writes a BRT entry of known confidence, then a fetch request looks it up
  task automatic bypass_probe(logic [1:0] confidence);
    int block = 40 + test_random.below(40);
    int start_slot = test_random.below(4);
    logic [47:0] pc = traffic.programs[0].block_pc(block) | (48'(start_slot) << 2);
    logic [7:0] outcome = 8'h80 | 8'(test_random.below(256));
    logic [47:0] target = test_random.address();
    logic [5:0] tag = 6'(test_random.below(64));
    logic [15:0] counters = 16'(test_random.next());
    logic [15:0] lhist = 16'(test_random.next());
    @(posedge clk);
    force_retire(1'b0, pc, outcome, target, tag, counters, lhist, confidence);
    wait_cycles(3);
    force_fetch(1'b0, pc);
    wait_cycles(12);
  endtask

  task automatic threshold_phase(logic [31:0] control, logic [31:0] threshold, string name);
    int sensitive;
    ring_write(REG_CTRL, control);
    ring_write(REG_THRESHOLD, threshold);
    ring_settle();
    sensitive = model.threshold_sensitive;
    for (int i = 0; i < 16; i++)
      bypass_probe(2'(i));
    wait_cycles(600);
    require(model.threshold_sensitive > sensitive, $sformatf("no prediction showed %s", name));
    $display("FIGURE sensitive_%s %0d", name, model.threshold_sensitive - sensitive);
  endtask

  task automatic test_bypass();
    bpu_program code;
    bring_up();
    start_programs(40, 0);
    code = traffic.programs[0];
    for (int i = 0; i < 16; i++)
      code.set_block(i, KIND_STRAIGHT, 7, code.block_pc(0), 2);
    code.set_block(1, KIND_ALTERNATE, 3, code.block_pc(4), 2);
    code.set_block(4, KIND_LOOP, 5, code.block_pc(4), 6);
    code.set_block(7, KIND_JUMP, 6, code.block_pc(0), 2);
    watched_pc[0] = code.block_pc(1);
    watched_pc[1] = code.block_pc(4);
    traffic.retire_latency_min = 2;
    traffic.retire_latency_max = 4;
    traffic.redirect_delay_min = 2;
    traffic.redirect_delay_max = 3;
    wait_cycles(4000);
    watch_late = 1'b1;
    wait_cycles(2000);

    // the pass length rests on how the shared pattern table predicts the loop, so the late
    // window runs on until the alternating branch has enough lookups
    repeat (2000) begin
      if (watched_predictions[0] > 150)
        break;
      @(posedge clk);
    end
    watch_late = 1'b0;
    require(watched_predictions[0] > 150, "alternating branch seldom predicted");
    require(watched_late_bypasses[0] == 0,
            $sformatf("alternating branch still bypassed %0d times late in the run", watched_late_bypasses[0]));
    require(watched_after_exit > 0, "loop block never looked up after a redirected retire");
    require(watched_after_exit_bypass == 0, "loop block bypassed right after its exit");
    $display("FIGURE alternating_predictions %0d", watched_predictions[0]);
    $display("FIGURE alternating_bypasses %0d", watched_bypasses[0]);
    $display("FIGURE loop_bypasses %0d", watched_bypasses[1]);
    $display("FIGURE loop_lookups_after_exit %0d", watched_after_exit);

    model.reference_config = DEFAULT_CONFIG;
    traffic.mode[0] = MODE_MANUAL;
    threshold_phase(32'hF, 32'd1, "threshold_1");
    threshold_phase(32'hF, 32'd3, "threshold_3");
    threshold_phase(32'hF, 32'd0, "threshold_0");
    threshold_phase(32'hB, 32'd2, "bypass_off");
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    restart_thread(1'b0, traffic.programs[0].block_pc(0), MODE_FOLLOW);
    wait_cycles(200);
    quiesce_and_read_counters();
    $display("FIGURE bypasses %0d", model.bypasses);
    print_common_figures();
  endtask

  task automatic test_update_trace();
    bring_up();
    start_programs(16, 3);
    traffic.interrupt_per_mille = 3;
    traffic.retire_latency_min = 4;
    traffic.retire_latency_max = 10;
    wait_cycles(2600);
    traffic.interrupt_per_mille = 0;
    traffic.follow_outcomes_random = 1'b1;
    traffic.mode[0] = MODE_FOLLOW;
    traffic.mode[1] = MODE_FOLLOW;
    wait_cycles(800);
    require(traffic.history_checks > 1000, "too few retires compared");
    require(model.pht_observed_updates > 500, "too few predictions read an updated PHT slice");
    quiesce_and_read_counters();
    $display("FIGURE pht_update_index_checks %0d", traffic.history_checks);
    $display("FIGURE pht_updates_observed %0d", model.pht_observed_updates);
    print_common_figures();
  endtask

  task automatic test_shared_code();
    int predictions [2];
    int hits [2];
    int samples [2];
    real rate [2];
    int last = 59;
    bring_up();
    for (int t = 0; t < 2; t++) begin
      bpu_program code = make_program(BASE_THREAD0, last + 1, 1, 64'd99 + 64'(seed), 1);
      // random targets can trap both threads in a few blocks, where a not-taken block misses on
      // its own retire's write, so a loop branches to itself and every other branch to the next block
      for (int i = 0; i < last; i++)
        code.target[i] = (code.kind[i] == KIND_LOOP) ? code.block_pc(i) : code.block_pc(i + 1) | (code.target[i] & 48'h1C);
      code.set_block(last, KIND_JUMP, 7, code.block_pc(0) | (code.target[last] & 48'h1C), 2);
      traffic.programs[t] = code;
      traffic.mode[t] = MODE_PROGRAM;
      traffic.start(t, code.block_pc(0));
    end

    // warm up over two passes, counted at the last block's jump
    wait_cycles(1200);
    repeat (4000) begin
      if (traffic.programs[0].visits[last] >= 2 && traffic.programs[1].visits[last] >= 2)
        break;
      @(posedge clk);
    end
    for (int t = 0; t < 2; t++) begin
      predictions[t] = model.predictions_thread[t];
      hits[t] = model.hits_thread[t];
    end

    wait_cycles(1500);
    for (int t = 0; t < 2; t++) begin
      samples[t] = model.predictions_thread[t] - predictions[t];
      require(samples[t] >= 500, $sformatf("thread %0d gave %0d predictions on shared code", t, samples[t]));
      rate[t] = 100.0 * (model.hits_thread[t] - hits[t]) / (samples[t] > 0 ? samples[t] : 1);
      require(rate[t] >= 60.0, $sformatf("thread %0d BRT hit rate %0.1f%% on shared code", t, rate[t]));
    end
    quiesce_and_read_counters();
    $display("FIGURE brt_hit_rate_thread0_pct %0.1f", rate[0]);
    $display("FIGURE brt_hit_rate_thread1_pct %0.1f", rate[1]);
    $display("FIGURE brt_lookups_thread0 %0d", samples[0]);
    $display("FIGURE brt_lookups_thread1 %0d", samples[1]);
    print_common_figures();
  endtask

  // two clears of ERRORS some ring cycles apart, next to configuration writes, while errors arrive
  task automatic clear_sweep_step(int gap);
    int id;
    logic [31:0] value;
    bit stream_done = 1'b0;
    fork
      begin
        while (!stream_done) begin
          @(posedge clk);
          force_redirect(1'b1, 6'd55, 48'h5000, 1'b0);
          @(posedge clk);
        end
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_send(1'b1, REG_THRESHOLD, 32'd2, 7'd0, 1'b0, id);
        ring_send(1'b1, REG_ERRORS, 32'd0, 7'd0, 1'b0, id);
        if (gap % 2 == 0)
          ring_send(1'b1, REG_CTRL, 32'hF, 7'd0, 1'b0, id);
        repeat (gap) @(posedge ring_clk);
        ring_send(1'b1, REG_ERRORS, 32'd0, 7'd0, 1'b0, id);
        ring_send(1'b1, REG_THRESHOLD, 32'd2, 7'd0, 1'b0, id);
        ring_wait(id);
        repeat (12) @(posedge ring_clk);
        ring_read(REG_ERRORS, value);
        ring_read(REG_MISPREDICT1, value);
        stream_done = 1'b1;
      end
    join
    repeat (10) @(posedge ring_clk);
    ring_read_all();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int ids [$];
    int id;
    bring_up();
    for (int t = 0; t < 2; t++) begin
      traffic.mode[t] = MODE_FOLLOW;
      traffic.start(t, t ? BASE_THREAD1 : BASE_THREAD0);
    end
    ring_read_all();
    ring_read(8'h05, value);
    ring_read(8'h10, value);
    ring_read(8'h80, value);
    ring_read(8'hFF, value);

    ring_write(REG_CTRL, 32'hFFFF_FFFB);
    ring_read(REG_CTRL, value);
    ring_write(REG_THRESHOLD, 32'hFFFF_FFFD);
    ring_read(REG_THRESHOLD, value);
    ring_write(8'h05, 32'hFFFF_FFFF);
    ring_write(8'hC3, 32'h1234_5678);
    ring_read(8'h05, value);
    ring_read_all();

    for (int hop = 1; hop <= 5; hop++) begin
      ring_send(1'b1, REG_CTRL, 32'h0, 7'(hop), 1'b0, id);
      ids.push_back(id);
      ring_send(1'b0, REG_THRESHOLD, 32'hCAFE_0000 + hop, 7'(hop), 1'b0, id);
      ids.push_back(id);
    end
    ring_send(1'b1, REG_CTRL, 32'h0, 7'd0, 1'b1, id);
    ids.push_back(id);
    ring_send(1'b1, REG_THRESHOLD, 32'h0, 7'd4, 1'b1, id);
    ids.push_back(id);
    ring_send(1'b0, REG_CTRL, 32'h1111_2222, 7'd127, 1'b0, id);
    ids.push_back(id);
    foreach (ids[i])
      ring_wait(ids[i]);
    ring_read(REG_CTRL, value);
    ring_read(REG_THRESHOLD, value);

    ids.delete();
    out_ready_percent = 30;
    for (int i = 0; i < 40; i++) begin
      bit write = ring_random.next() & 1;
      logic [7:0] register = 8'(write ? ring_random.between(1, 7) : ring_random.below(8));
      logic [31:0] data = ring_random.next();
      logic [6:0] hop = 7'(ring_random.below(3));
      bit done = ring_random.chance(20);
      ring_send(write, register, data, hop, done, id);
      ids.push_back(id);
    end
    repeat (8) @(posedge ring_clk);
    ring_stall_cycles = 12;
    foreach (ids[i])
      ring_wait(ids[i]);
    foreach (ids[i])
      require(delivered.exists(ids[i]), $sformatf("ring packet %0d lost under back-pressure", ids[i]));
    out_ready_percent = 100;
    ring_write(REG_CTRL, 32'hF);
    ring_write(REG_THRESHOLD, 32'h2);
    ring_send(1'b1, REG_THRESHOLD, 32'h3, 7'd0, 1'b0, id);
    ring_send(1'b0, REG_THRESHOLD, 32'h0, 7'd0, 1'b0, id);
    ring_wait(id);
    require(responses[id] == 32'd3, "read right after a write of one register does not return the written value");
    ring_write(REG_THRESHOLD, 32'h2);

    for (int i = 0; i < 5; i++) begin
      @(posedge clk);
      force_redirect(1'b0, 6'd60, 48'h5000, 1'b0);
      wait_cycles(3);
    end
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      force_redirect(1'b1, 6'd61, 48'h5000, 1'b0);
      wait_cycles(3);
    end
    repeat (2) @(posedge ring_clk);
    ring_read_all();
    repeat (10) @(posedge ring_clk);
    ring_read_all();

    // each counter read in every ring cycle after its clear, while the core still holds the old count
    clear_and_read(REG_MISPREDICT0, 32'hFFFF_FFFF);
    clear_and_read(REG_ERRORS, 32'h0000_1234);
    ring_read(REG_MISPREDICT1, value);
    require(value == 32'd3, "MISPREDICT1 changed by a clear of another counter");
    clear_and_read(REG_MISPREDICT1, 32'h8000_0000);
    ring_settle();

    // counts from the clears on
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      force_redirect(i == 2, 6'd62, 48'h5000, 1'b0);
      wait_cycles(3);
    end
    repeat (10) @(posedge ring_clk);
    ring_read(REG_MISPREDICT0, value);
    require(value == 32'd2, $sformatf("MISPREDICT0 is %0d after a clear and two redirects", value));
    ring_read(REG_MISPREDICT1, value);
    require(value == 32'd1, $sformatf("MISPREDICT1 is %0d after a clear and one redirect", value));
    ring_read(REG_ERRORS, value);
    require(value == 32'd3, $sformatf("ERRORS is %0d after a clear and three errors", value));

    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      force_redirect(i % 2, 6'd58, 48'h5000, 1'b0);
      wait_cycles(3);
    end
    ring_send(1'b1, REG_THRESHOLD, 32'd1, 7'd0, 1'b0, id);
    ring_send(1'b1, REG_MISPREDICT0, 32'd0, 7'd0, 1'b0, id);
    ring_send(1'b1, REG_MISPREDICT1, 32'd0, 7'd0, 1'b0, id);
    ring_send(1'b1, REG_CTRL, 32'hF, 7'd0, 1'b0, id);
    ring_send(1'b1, REG_ERRORS, 32'd0, 7'd0, 1'b0, id);
    ring_send(1'b1, REG_THRESHOLD, 32'd2, 7'd0, 1'b0, id);
    ring_wait(id);
    ring_settle();
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      force_redirect(1'b1, 6'd57, 48'h5000, 1'b0);
      wait_cycles(3);
    end
    repeat (12) @(posedge ring_clk);
    ring_read(REG_MISPREDICT0, value);
    require(value == 32'd0, $sformatf("MISPREDICT0 is %0d after a clear next to configuration writes", value));
    ring_read(REG_MISPREDICT1, value);
    require(value == 32'd3, $sformatf("MISPREDICT1 is %0d after a clear and three redirects", value));
    ring_read(REG_ERRORS, value);
    require(value == 32'd3, $sformatf("ERRORS is %0d after a clear and three errors", value));

    fork
      begin
        for (int i = 0; i < 120; i++) begin
          @(posedge clk);
          force_redirect(1'b0, 6'd56, 48'h5000, 1'b0);
          @(posedge clk);
        end
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_send(1'b1, REG_ERRORS, 32'd0, 7'd0, 1'b0, id);
        ring_send(1'b1, REG_MISPREDICT0, 32'd0, 7'd0, 1'b0, id);
        repeat (2) @(posedge ring_clk);
        ring_send(1'b1, REG_ERRORS, 32'd0, 7'd0, 1'b0, id);
        ring_send(1'b1, REG_MISPREDICT0, 32'd0, 7'd0, 1'b0, id);
        ring_wait(id);
      end
    join
    repeat (10) @(posedge ring_clk);
    ring_read_all();

    for (int gap = 1; gap <= 6; gap++)
      clear_sweep_step(gap);

    ring_write(REG_CTRL, 32'hD);
    ring_settle();
    wait_cycles(100);
    ring_write(REG_CTRL, 32'hE);
    ring_settle();
    wait_cycles(100);
    ring_write(REG_CTRL, 32'hF);
    ring_settle();

    traffic.retire_enable = 1'b0;
    wait_cycles(4);
    ring_write(REG_CTRL, 32'h7);
    ring_settle();
    traffic.retire_enable = 1'b1;
    wait_cycles(300);
    traffic.retire_enable = 1'b0;
    wait_cycles(4);
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    traffic.retire_enable = 1'b1;
    wait_cycles(200);
    exact_counter_reads();
    quiesce_and_read_counters();
    $display("FIGURE ring_packets %0d", ring_transfers_out);
    print_common_figures();
  endtask

  function automatic logic [47:0] stress_pc();
    int block = test_random.below(48);
    int start_slot = test_random.below(8);
    return BASE_THREAD0 + 48'(block) * 48'd32 + 48'(start_slot) * 48'd4;
  endfunction

  task automatic test_stress();
    bit stress_done = 1'b0;
    bring_up();
    for (int t = 0; t < 2; t++) begin
      traffic.mode[t] = MODE_MANUAL;
      restart_thread(t, stress_pc(), MODE_MANUAL);
    end

    fork
      begin
        while (!stress_done) begin
          repeat (25) @(posedge ring_clk);
          if (!stress_done) begin
            bit all_on = test_random.chance(60);
            int threads = test_random.between(1, 3);
            bit bypass = test_random.chance(50);
            int threshold = test_random.below(4);
            ring_write(REG_CTRL, all_on ? 32'hF : 32'h8 | 32'(threads) | (bypass ? 32'h4 : 32'h0));
            ring_write(REG_THRESHOLD, 32'(threshold));
          end
        end
      end
    join_none

    repeat (6000) begin
      @(posedge clk);
      if (!traffic.forced_retire && test_random.chance(80)) begin
        bit thread = test_random.below(2);
        bpu_thread_state state = model.threads[thread];
        bit oldest = test_random.chance(85);
        logic [5:0] tag = oldest ? 6'(state.oldest) : 6'(test_random.below(64));
        logic [47:0] pc = stress_pc();
        logic [7:0] outcome = 8'(test_random.next());
        bit taken = test_random.chance(50);
        bit near = test_random.chance(70);
        logic [47:0] target = near ? stress_pc() : test_random.address();
        logic [15:0] counters = 16'(test_random.next());
        logic [15:0] lhist = 16'(test_random.next());
        logic [1:0] confidence = 2'(test_random.below(4));
        force_retire(thread, pc, taken ? outcome : 8'h00, target, tag, counters, lhist, confidence);
      end
      if (!traffic.forced_redirect && test_random.chance(6)) begin
        bit thread = test_random.below(2);
        bpu_thread_state state = model.threads[thread];
        logic [5:0] tag = 6'(test_random.below(64));
        if (state.count > 0 && test_random.chance(80))
          tag = 6'((state.oldest + test_random.below(state.count)) % CHECKPOINTS);
        force_redirect(thread, tag, stress_pc(), 1'b0);
      end
      if (!traffic.forced_fetch && test_random.chance(1)) begin
        bit thread = test_random.below(2);
        force_fetch(thread, stress_pc());
      end
    end
    stress_done = 1'b1;
    repeat (60) @(posedge ring_clk);
    ring_write(REG_CTRL, 32'hF);
    ring_settle();
    quiesce_and_read_counters();
    require(model.effective_redirects > 100 && model.ignored_redirects > 20, "too few redirects of either kind");
    $display("FIGURE stress_errors %0d", model.errors);
    print_common_figures();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    model = new(clk_period_ns);
    traffic = new(model, 64'(seed) * 64'd1000003 + 64'd17);
    ring_random = new(64'(seed) * 64'd7919 + 64'd5);
    test_random = new(64'(seed) * 64'd104729 + 64'd3);
    watched_pc[0] = '1;
    watched_pc[1] = '1;
    watched_predictions = '{0, 0};
    watched_bypasses = '{0, 0};
    watched_late_bypasses = '{0, 0};
    watched_after_exit = 0;
    watched_after_exit_bypass = 0;
    watch_late = 1'b0;

    fork
      begin
        #(watchdog_ns);
        mismatch($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_fail();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_ring_ready": test_reset_ring_ready();
      "reset_core_ready": test_reset_core_ready();
      "reset_core_clear": test_reset_core_clear();
      "redirect_latency": test_redirect_latency();
      "ordering": test_ordering();
      "collision": test_collision();
      "bypass": test_bypass();
      "update_trace": test_update_trace();
      "shared_code": test_shared_code();
      "ring": test_ring();
      "stress": test_stress();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    if (mismatches > 0)
      finish_fail();
    finish_pass();
  end

endmodule
