--- a/tb/bpu_model_pkg.sv
+++ b/tb/bpu_model_pkg.sv
@@ -13,6 +13,9 @@
 
   localparam logic [5:0] DEFAULT_CONFIG = {2'd2, 4'hF};
 
+  // a ring reset whose first edge is fewer ring cycles than this after a clear's accepting edge may lose it
+  localparam int CLEAR_LOSS_RING_CYCLES = 3;
+
   int mismatches = 0;
 
   function automatic void mismatch(string message);
@@ -295,6 +298,7 @@
     real end_ns;
     real init_end_ns;
     bit  core_reset;
+    bit  may_be_lost;
   } zero_point_t;
 
   typedef struct {
@@ -324,6 +328,7 @@
         zero.end_ns = 0.0;
         zero.init_end_ns = 0.0;
         zero.core_reset = 1'b0;
+        zero.may_be_lost = 1'b0;
         zeros.push_back(zero);
       end
     endfunction
@@ -394,6 +399,7 @@
         zero.end_ns = start_ns;
         zero.init_end_ns = -1.0;
         zero.core_reset = 1'b1;
+        zero.may_be_lost = 1'b0;
         zeros.push_back(zero);
       end
     endfunction
@@ -430,6 +436,10 @@
       control = 4'hF;
       threshold = 2'd2;
       if (first_edge) begin
+        foreach (zeros[i])
+          if (!zeros[i].core_reset && zeros[i].start_ns <= edge_ns &&
+              edge_ns - zeros[i].start_ns < (CLEAR_LOSS_RING_CYCLES - 0.5) * RING_PERIOD_NS)
+            zeros[i].may_be_lost = 1'b1;
         ring_reset_start.push_back(edge_ns);
         ring_reset_end.push_back(edge_ns);
         add_change(edge_ns, edge_ns + 5.0 * RING_PERIOD_NS);
@@ -481,6 +491,15 @@
           detail = {detail, $sformatf(" or %0d..%0d held from before the core reset", held_low, held_high)};
         end
       end
+      // a clear that a ring reset may have lost leaves the count of the zero point before it
+      for (int k = index; k > 0 && list[k].may_be_lost; k--) begin
+        int kept_low;
+        int kept_high;
+        count_range(id, list[k - 1], read_ns, kept_low, kept_high);
+        accepted |= int'(value) >= kept_low && int'(value) <= kept_high;
+        detail = {detail, $sformatf(" or %0d..%0d if the ring reset lost the clear at %.3f ns", kept_low, kept_high,
+                                    list[k].start_ns)};
+      end
       // a read accepted less than 7 ring cycles after the first edge with ring_rst_n high may return 0
       // (reads fall on ring edges, so the half cycle only keeps the compare clear of rounding)
       foreach (ring_reset_start[i])
@@ -502,7 +521,7 @@
         if (list[i].start_ns <= read_ns)
           index = i;
       count_range(id, list[index], read_ns, value, high);
-      if (value != high)
+      if (value != high || list[index].may_be_lost)
         return 1'b0;
       if (list[index].core_reset && index > 0 &&
           (list[index].init_end_ns < 0.0 || read_ns <= list[index].init_end_ns + 6.0 * RING_PERIOD_NS + margin_ns))
@@ -544,6 +563,7 @@
             zero.end_ns = accept_ns + 5.0 * RING_PERIOD_NS;
             zero.init_end_ns = 0.0;
             zero.core_reset = 1'b0;
+            zero.may_be_lost = 1'b0;
             zeros.push_back(zero);
           end
           default: ;
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -299,6 +299,31 @@
     return entry;
   endfunction
 
+  // counts that the clear_once port trials expect of their reads, by packet
+  typedef struct {
+    int  counter_id;
+    int  once;
+    int  kept;
+    real accept_ns;
+    int  delay;
+  } clear_once_read_t;
+
+  clear_once_read_t clear_once_reads [int];
+
+  function automatic bit clear_once_read_good(clear_once_read_t read, logic [31:0] value, output string detail);
+    detail = $sformatf("counter %0d read %0d over the ring, %0d if the clear accepted at %.3f ns was applied once",
+                       read.counter_id, value, read.once, read.accept_ns);
+    if (value == 32'(read.once))
+      return 1'b1;
+    if (value < 32'(read.once))
+      detail = {detail, $sformatf(": %0d events sampled 5 ring cycles or more after it were cleared, so the clear was applied again at the ring reset %0d ring cycles after it (or first applied that late)",
+                                  read.once - int'(value), read.delay)};
+    else if (value == 32'(read.kept))
+      detail = {detail, $sformatf(": the count from before it is kept, so the ring reset %0d ring cycles after it lost the clear",
+                                  read.delay)};
+    return 1'b0;
+  endfunction
+
   function automatic void check_ring_output();
     node_entry_t expected = node[0];
     string detail;
@@ -308,7 +333,10 @@
                          ring_cycle, expected.packet.id, ring_out_write, ring_out_done, ring_out_hop, ring_out_reg,
                          expected.packet.write, expected.packet.done, expected.packet.hop, expected.packet.register));
     else if (expected.counter_id >= 0) begin
-      if (!model.ring.check_count(expected.counter_id, expected.accept_ns, ring_out_data, detail))
+      if (clear_once_reads.exists(expected.packet.id) &&
+          !clear_once_read_good(clear_once_reads[expected.packet.id], ring_out_data, detail))
+        mismatch($sformatf("ring cycle %0d: %s", ring_cycle, detail));
+      else if (!model.ring.check_count(expected.counter_id, expected.accept_ns, ring_out_data, detail))
         mismatch($sformatf("ring cycle %0d: counter %0d read %0d, %s", ring_cycle, expected.counter_id,
                            ring_out_data, detail));
     end else if (ring_out_data !== expected.packet.data)
@@ -1692,6 +1720,167 @@
     print_common_figures();
   endtask
 
+  // One direct clear between two ring resets. The first ring reset falls in the core's
+  // initialization when initializing is set, which holds the counts back, so that the clear can
+  // also leave in a word sent with the request at 1.
+  task automatic clear_once_trial(logic [7:0] register, int delay, bit initializing);
+    int offset = initializing ? ring_random.between(1, 6) : ring_random.between(1, 3);
+    if (initializing) begin
+      @(posedge clk);
+      core_reset_request = 1'b1;
+      wait_cycles(ring_random.between(2, 6));
+      core_reset_request = 1'b0;
+      repeat (ring_random.between(1, 2)) @(posedge ring_clk);
+    end
+
+    // first ring reset, then the clear accepted at edge offset after the release
+    @(posedge ring_clk);
+    ring_reset_request = 1'b1;
+    repeat (ring_random.between(1, 3)) @(posedge ring_clk);
+    ring_reset_request = 1'b0;
+    repeat (offset) @(posedge ring_clk);
+    clear_first(register);
+
+    // second ring reset from delay ring cycles after the accepting edge
+    repeat (delay) @(posedge ring_clk);
+    ring_reset_request = 1'b1;
+    repeat (ring_random.between(1, 3)) @(posedge ring_clk);
+    ring_reset_request = 1'b0;
+    if (initializing) begin
+      wait_initialized();
+      start_programs(40, 0);
+    end
+    repeat (9) @(posedge ring_clk);
+    ring_read_all();
+  endtask
+
+  // redirects of unallocated tags, one in each cycle, that count on the given counter
+  task automatic counter_events(int counter_id, int count);
+    for (int i = 0; i < count; i++) begin
+      force_redirect(counter_id == COUNTER_ERRORS ? 1'(i % 2) : 1'(counter_id), 6'd63, 48'h5000, 1'b0);
+      @(posedge clk);
+    end
+  endtask
+
+  // A direct clear in the core's initialization between two ring resets, with redirects on its
+  // counter only just before it and from 5 ring cycles after its accepting edge, where the
+  // interface fixes whether they count. The read over the ring must return the later ones
+  // alone. A second application at the ring reset clears some of them only when the reset's first
+  // edge is 5 ring cycles or more after the accepting edge. At fewer, nothing that the reads can
+  // rely on falls between the two applications.
+  task automatic clear_once_port_trial(int counter_id, int offset, int delay);
+    int id;
+    int count;
+    int events_before = 3;
+    int events_after = 16;
+    real accept_ns;
+    real counted_ns;
+    logic [31:0] value;
+    clear_once_read_t read;
+
+    // core reset, then redirects that only a lost clear leaves in the count
+    @(posedge clk);
+    core_reset_request = 1'b1;
+    wait_cycles(ring_random.between(2, 6));
+    core_reset_request = 1'b0;
+    wait_cycles(2);
+    counter_events(counter_id, events_before);
+    repeat (ring_random.between(1, 2)) @(posedge ring_clk);
+
+    // first ring reset, then the clear accepted at edge offset after the release
+    @(posedge ring_clk);
+    ring_reset_request = 1'b1;
+    repeat (ring_random.between(1, 3)) @(posedge ring_clk);
+    ring_reset_request = 1'b0;
+    repeat (offset) @(posedge ring_clk);
+    id = next_packet_id;
+    clear_first(REG_MISPREDICT0 + 8'(counter_id));
+    @(posedge ring_clk);
+    require(accept_times.exists(id) && !lost.exists(id), "clear_once port trial: the clear was not accepted at once");
+    accept_ns = accept_times[id];
+    counted_ns = accept_ns + 5.0 * RING_PERIOD_NS;
+
+    // second ring reset from delay ring cycles after the accepting edge, redirects from the first
+    // clk edge 5 ring cycles after it
+    fork
+      begin
+        repeat (delay - 1) @(posedge ring_clk);
+        ring_reset_request = 1'b1;
+        repeat (ring_random.between(1, 3)) @(posedge ring_clk);
+        ring_reset_request = 1'b0;
+      end
+      begin
+        @(posedge clk);
+        while ($realtime + clk_period_ns < counted_ns)
+          @(posedge clk);
+        counter_events(counter_id, events_after);
+      end
+    join
+
+    wait_initialized();
+    repeat (9) @(posedge ring_clk);
+    require(model.ring.count_between(counter_id, accept_ns, $realtime) == events_after &&
+            model.ring.count_between(counter_id, counted_ns, $realtime) == events_after,
+            "clear_once port trial: redirects sampled less than 5 ring cycles after the clear");
+    read.counter_id = counter_id;
+    read.once = events_after;
+    read.kept = events_before + events_after;
+    read.accept_ns = accept_ns;
+    read.delay = delay;
+    id = next_packet_id;
+    clear_once_reads[id] = read;
+    ring_read(REG_MISPREDICT0 + 8'(counter_id), value);
+    require(delivered.exists(id) && model.ring.count_exact(counter_id, accept_times[id], count) && count == events_after,
+            $sformatf("clear_once port trial: the read of counter %0d allows more than one count", counter_id));
+  endtask
+
+  // Every counter, every delay from 0 to 8 ring cycles, with redirects of unallocated tags on
+  // both threads throughout, so that all three counters count before and after each clear. The
+  // reads are held to the model, which lets a ring reset lose a clear accepted fewer than
+  // CLEAR_LOSS_RING_CYCLES before its first edge. A second application of one clear is seen by
+  // the counts only when it falls 5 ring cycles or more after the accepting edge, which the port
+  // trials that follow set up for every counter at every offset of the clear in the core's
+  // initialization.
+  task automatic test_clear_once();
+    int first = ring_random.below(3);
+    int trials = 0;
+    int port_trials = 0;
+    bit stream_done = 1'b0;
+    bring_up();
+    start_programs(40, 0);
+    fork
+      begin
+        bit thread = 1'b0;
+        while (!stream_done) begin
+          @(posedge clk);
+          force_redirect(thread, 6'd63, 48'h5000, 1'b0);
+          thread = !thread;
+          @(posedge clk);
+        end
+      end
+      begin
+        for (int i = 0; i < 3; i++)
+          for (int delay = 0; delay <= 8; delay++)
+            for (int initializing = 0; initializing < 2; initializing++) begin
+              clear_once_trial(REG_MISPREDICT0 + 8'((first + i) % 3), delay, initializing[0]);
+              trials++;
+            end
+        stream_done = 1'b1;
+      end
+    join
+
+    quiesce_traffic();
+    for (int i = 0; i < 3; i++)
+      for (int offset = 1; offset <= 6; offset++) begin
+        clear_once_port_trial((first + i) % 3, offset, 5);
+        port_trials++;
+      end
+    quiesce_and_read_counters();
+    $display("FIGURE clear_once_trials %0d", trials);
+    $display("FIGURE clear_once_port_trials %0d", port_trials);
+    print_common_figures();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1730,6 +1919,7 @@
       "shared_code": test_shared_code();
       "ring": test_ring();
       "stress": test_stress();
+      "clear_once": test_clear_once();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/clear_once_probe.sv
+++ b/tb/clear_once_probe.sv
@@ -0,0 +1,141 @@
+// Compiled beside the bench for the clear_once runs, which it leaves unchanged. It counts the core's
+// applications of each counter clear (u_ring.clear_apply) and fails the run on a clear applied twice, on one
+// whose word the core captured before the next ring reset but never applied, on one applied 5 ring cycles or
+// more after its accepting edge, and on one sent as a toggle rather than as a direct clear.
+module clear_once_probe;
+  localparam real RING_PERIOD_NS = 10.0;
+
+  int  ring_edge = 0;
+  int  release_edge = 0;
+  bit  ring_in_reset = 1'b0;
+  int  clears = 0;
+  int  failures = 0;
+  int  lost_by_delay [9];
+  int  once_by_delay [9];
+  int  twice_by_delay [9];
+  real latest_application_ns = 0.0;
+
+  bit  open [3];
+  real accept_ns [3];
+  int  accept_edge [3];
+  int  offset [3];
+  int  reset_edge [3];
+  int  level [3];
+  bit  toggle_form [3];
+  bit  initializing [3];
+  bit  captured [3];
+  int  applications [3];
+  real first_application_ns [3];
+
+  function automatic void fail(string message);
+    failures++;
+    bpu_model_pkg::mismatch({"clear_once probe (white-box, u_ring.clear_apply): ", message});
+  endfunction
+
+  function automatic void close(int id);
+    int delay;
+    string outcome;
+    if (!open[id])
+      return;
+    open[id] = 1'b0;
+    delay = reset_edge[id] < 0 ? -1 : reset_edge[id] - accept_edge[id];
+    outcome = applications[id] == 0 ? "lost" : applications[id] == 1 ? "applied once" : "applied twice";
+    if (delay >= 0 && delay <= 8) begin
+      if (applications[id] == 0)
+        lost_by_delay[delay]++;
+      else if (applications[id] == 1)
+        once_by_delay[delay]++;
+      else
+        twice_by_delay[delay]++;
+    end
+    if (applications[id] > 0 && first_application_ns[id] - accept_ns[id] > latest_application_ns)
+      latest_application_ns = first_application_ns[id] - accept_ns[id];
+    $display("PROBE clear counter %0d offset %0d delay %0d level %0d initializing %0d: %s%s", id, offset[id], delay,
+             level[id], initializing[id], outcome,
+             applications[id] > 0 ? $sformatf(", %.3f ns after the accepting edge",
+                                              first_application_ns[id] - accept_ns[id]) : "");
+    if (applications[id] > 1)
+      fail($sformatf("counter %0d cleared %0d times for the clear accepted at %.3f ns, ring reset %0d ring cycles after it",
+                     id, applications[id], accept_ns[id], delay));
+    if (applications[id] == 0 && (captured[id] || delay < 0))
+      fail($sformatf("counter %0d clear accepted at %.3f ns never applied, though its word was captured before the ring reset",
+                     id, accept_ns[id]));
+    if (applications[id] > 0 && first_application_ns[id] - accept_ns[id] >= 5.0 * RING_PERIOD_NS)
+      fail($sformatf("counter %0d clear accepted at %.3f ns applied %.3f ns later", id, accept_ns[id],
+                     first_application_ns[id] - accept_ns[id]));
+    if (toggle_form[id])
+      fail($sformatf("counter %0d clear accepted at %.3f ns left as a toggle, not as a direct clear, so the run missed its case",
+                     id, accept_ns[id]));
+  endfunction
+
+  function automatic void start(int id, int delay);
+    close(id);
+    open[id] = 1'b1;
+    clears++;
+    accept_ns[id] = $realtime;
+    accept_edge[id] = ring_edge;
+    offset[id] = ring_edge - release_edge;
+    reset_edge[id] = delay < 0 ? -1 : ring_edge;
+    level[id] = -1;
+    toggle_form[id] = 1'b0;
+    initializing[id] = !bpu_tb.dut.u_ring.init_done;
+    captured[id] = 1'b0;
+    applications[id] = 0;
+    first_application_ns[id] = -1.0;
+  endfunction
+
+  // ring side: accepting edges, the word that carries each clear, reset edges
+  always @(posedge bpu_tb.dut.u_ring.ring_clk) begin
+    ring_edge++;
+    if (!bpu_tb.dut.u_ring.ring_rst_n) begin
+      for (int id = 0; id < 3; id++) begin
+        if (open[id] && reset_edge[id] < 0)
+          reset_edge[id] = ring_edge;
+        if (bpu_tb.dut.u_ring.clear_write[id])
+          start(id, 0);
+      end
+      ring_in_reset = 1'b1;
+    end else begin
+      if (ring_in_reset)
+        release_edge = ring_edge;
+      ring_in_reset = 1'b0;
+      for (int id = 0; id < 3; id++) begin
+        if (bpu_tb.dut.u_ring.clear_write[id])
+          start(id, -1);
+        if (open[id] && reset_edge[id] < 0 && level[id] < 0 && bpu_tb.dut.u_ring.config_load &&
+            bpu_tb.dut.u_ring.clear_unsent_now[id]) begin
+          level[id] = !bpu_tb.dut.u_ring.config_request;
+          toggle_form[id] = bpu_tb.dut.u_ring.clear_state[1];
+        end
+      end
+    end
+  end
+
+  // core side: captures of the word and applications
+  always @(posedge bpu_tb.dut.u_ring.clk)
+    if (bpu_tb.dut.u_ring.rst_n)
+      for (int id = 0; id < 3; id++) begin
+        if (open[id] && reset_edge[id] < 0 && level[id] >= 0 && bpu_tb.dut.u_ring.config_capture)
+          captured[id] = 1'b1;
+        if (open[id] && bpu_tb.dut.u_ring.clear_apply[id]) begin
+          applications[id]++;
+          if (applications[id] == 1)
+            first_application_ns[id] = $realtime;
+        end
+      end
+
+  final begin
+    for (int id = 0; id < 3; id++)
+      close(id);
+    for (int delay = 0; delay <= 8; delay++)
+      $display("PROBE delay %0d: lost %0d, applied once %0d, applied twice %0d", delay, lost_by_delay[delay],
+               once_by_delay[delay], twice_by_delay[delay]);
+    $display("PROBE clears %0d, latest application %.3f ns after the accepting edge, %0d failures", clears,
+             latest_application_ns, failures);
+    if (clears == 0 || failures > 0) begin
+      $display("ERROR: clear_once probe: %0d clears followed, %0d failures", clears, failures);
+      $display("BENCH FAIL");
+    end
+  end
+endmodule
+bind bpu_tb clear_once_probe clear_once_probe();
