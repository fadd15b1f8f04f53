package bpu_traffic_pkg;

  import bpu_model_pkg::*;

  localparam int KIND_STRAIGHT = 0;
  localparam int KIND_JUMP = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_ALTERNATE = 3;
  localparam int KIND_BIASED = 4;
  localparam int KIND_RANDOM = 5;
  localparam int KIND_PATTERN = 6;

  localparam int MODE_PROGRAM = 0;
  localparam int MODE_FOLLOW = 1;
  localparam int MODE_MANUAL = 2;

  // a code trace of two segments that share BRT rows but not tags
  class bpu_program;
    logic [47:0] base;
    int segment_blocks;
    int segments;
    int kind [];
    int slot [];
    int trip [];
    logic [47:0] target [];
    int loop_count [];
    int visits [];
    bpu_random random;

    function new(logic [47:0] base_pc, int blocks, int segment_count, logic [63:0] seed, int kinds [$]);
      bpu_random layout = new(seed);
      random = new(seed ^ 64'h5A5A_0000_1234_0001);
      base = base_pc;
      segment_blocks = blocks;
      segments = segment_count;
      kind = new[segments * blocks];
      slot = new[segments * blocks];
      trip = new[segments * blocks];
      target = new[segments * blocks];
      loop_count = new[segments * blocks];
      visits = new[segments * blocks];
      for (int i = 0; i < segments * blocks; i++) begin
        int destination;
        kind[i] = kinds[layout.below(kinds.size())];
        slot[i] = layout.below(8);
        trip[i] = layout.between(2, 9);
        loop_count[i] = 0;
        visits[i] = 0;
        if (kind[i] == KIND_LOOP) begin
          int back = layout.below(3);
          destination = (i % blocks >= back) ? i - back : i;
        end else
          destination = layout.below(segments * blocks);
        target[i] = block_pc(destination) | (48'(layout.below(kind[i] == KIND_LOOP ? 1 : 8)) << 2);
        if (i % blocks == blocks - 1 && kind[i] != KIND_JUMP) begin
          kind[i] = KIND_JUMP;
          slot[i] = 7;
        end
      end
    endfunction

    function void set_block(int index, int block_kind, int branch_slot, logic [47:0] branch_target, int trip_count);
      kind[index] = block_kind;
      slot[index] = branch_slot;
      target[index] = branch_target;
      trip[index] = trip_count;
      loop_count[index] = 0;
      visits[index] = 0;
    endfunction

    function logic [47:0] block_pc(int index);
      if (index < segment_blocks)
        return base + 48'(index) * 48'd32;
      return base + 48'h4000 + 48'(index - segment_blocks) * 48'd32;
    endfunction

    function int block_index(logic [47:0] pc);
      logic [47:0] offset = {pc[47:5], 5'b0} - base;
      if (offset >= 48'h4000)
        return segment_blocks + int'((offset - 48'h4000) >> 5);
      return int'(offset >> 5);
    endfunction

    function bit contains(logic [47:0] pc);
      int index = block_index(pc);
      return index >= 0 && index < segments * segment_blocks && block_pc(index) == {pc[47:5], 5'b0};
    endfunction

    function void execute(logic [47:0] pc, output logic [7:0] outcome, output logic [47:0] next_pc);
      int index = block_index(pc);
      bit taken;
      outcome = 8'd0;
      next_pc = fall_through(pc);
      if (!contains(pc)) begin
        next_pc = base;
        outcome[7] = 1'b1;
        return;
      end
      if (int'(pc[4:2]) > slot[index]) begin
        if (index % segment_blocks == segment_blocks - 1) begin
          next_pc = base;
          outcome[7] = 1'b1;
        end
        return;
      end
      visits[index]++;
      case (kind[index])
        KIND_STRAIGHT: taken = 1'b0;
        KIND_JUMP: taken = 1'b1;
        KIND_LOOP: begin
          loop_count[index]++;
          taken = loop_count[index] < trip[index];
          if (!taken)
            loop_count[index] = 0;
        end
        KIND_ALTERNATE: taken = visits[index][0];
        KIND_BIASED: taken = random.chance(90);
        KIND_PATTERN: taken = (visits[index] % 3) != 0;
        default: taken = random.chance(50);
      endcase
      if (taken) begin
        outcome[slot[index]] = 1'b1;
        next_pc = target[index];
      end
    endfunction
  endclass

  typedef struct {
    block_t      block;
    logic [7:0]  outcome;
    logic [47:0] actual_next;
    bit          resolved;
    bit          checked;
    int          eligible_cycle;
  } inflight_t;

  // the fetch unit and the retire side of the core around the block
  class bpu_traffic;
    bpu_model model;
    bpu_random random;
    bpu_program programs [2];
    int mode [2];
    inflight_t inflight [2][$];
    bit on_path [2];
    logic [47:0] expected_pc [2];
    int path_start [2];
    logic [63:0] committed [2];
    bit history_valid [2];

    bit start_pending [2];
    logic [47:0] start_pc [2];
    bit redirect_pending [2];
    int redirect_due [2];
    logic [5:0] redirect_tag [2];
    logic [47:0] redirect_pc [2];

    int retire_latency_min;
    int retire_latency_max;
    int redirect_delay_min;
    int redirect_delay_max;
    int interrupt_per_mille;
    bit retire_hold [2];
    bit retire_enable;
    bit follow_outcomes_random;
    int retire_turn;

    bit forced_fetch;
    inputs_t forced_fetch_request;
    bit forced_redirect;
    inputs_t forced_redirect_request;
    bit forced_redirect_effective;
    bit forced_retire;
    inputs_t forced_retire_request;
    int forced_retire_cycle;
    int forced_fetch_cycle;

    int retired [2];
    int redirects_issued [2];
    int fetches_issued [2];
    int wrong_path [2];
    int correct_path [2];
    int history_checks;
    int mispredicted_blocks [2];

    function new(bpu_model reference, logic [63:0] seed);
      model = reference;
      random = new(seed);
      retire_latency_min = 6;
      retire_latency_max = 24;
      redirect_delay_min = 3;
      redirect_delay_max = 12;
      interrupt_per_mille = 0;
      retire_enable = 1'b1;
      follow_outcomes_random = 1'b0;
      retire_turn = 0;
      forced_fetch = 1'b0;
      forced_redirect = 1'b0;
      forced_retire = 1'b0;
      for (int t = 0; t < 2; t++) begin
        mode[t] = MODE_FOLLOW;
        programs[t] = null;
        retire_hold[t] = 1'b0;
        retired[t] = 0;
        redirects_issued[t] = 0;
        fetches_issued[t] = 0;
        wrong_path[t] = 0;
        correct_path[t] = 0;
        mispredicted_blocks[t] = 0;
      end
      history_checks = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int t = 0; t < 2; t++) begin
        inflight[t].delete();
        on_path[t] = 1'b0;
        expected_pc[t] = 48'd0;
        path_start[t] = 0;
        committed[t] = 64'd0;
        history_valid[t] = 1'b1;
        start_pending[t] = 1'b0;
        redirect_pending[t] = 1'b0;
      end
    endfunction

    function void start(bit thread, logic [47:0] pc);
      start_pending[thread] = 1'b1;
      start_pc[thread] = pc;
    endfunction

    function int inflight_count(bit thread);
      return inflight[thread].size();
    endfunction

    function bit quiet();
      return !forced_fetch && !forced_redirect && !forced_retire;
    endfunction

    function void on_prediction(block_t block);
      inflight_t entry;
      bit thread = block.thread;
      if (block.cycle < path_start[thread])
        return;
      entry.block = block;
      entry.eligible_cycle = block.cycle + random.between(retire_latency_min, retire_latency_max);
      entry.resolved = 1'b1;
      entry.checked = mode[thread] != MODE_MANUAL && history_valid[thread];
      if (mode[thread] == MODE_MANUAL) begin
        entry.outcome = block.prediction.direction;
        entry.actual_next = block.prediction.next_pc;
        inflight[thread].push_back(entry);
        return;
      end
      if (!on_path[thread]) begin
        wrong_path[thread]++;
        return;
      end
      if (block.pc != expected_pc[thread]) begin
        mismatch($sformatf("cycle %0d: thread %0d block at %h where the fetch unit expected %h",
                           block.cycle, thread, block.pc, expected_pc[thread]));
        expected_pc[thread] = block.pc;
      end
      correct_path[thread]++;
      if (mode[thread] == MODE_PROGRAM && programs[thread] != null)
        programs[thread].execute(block.pc, entry.outcome, entry.actual_next);
      else if (follow_outcomes_random) begin
        entry.outcome = 8'(random.next());
        entry.actual_next = block.prediction.next_pc;
      end else begin
        entry.outcome = block.prediction.direction;
        entry.actual_next = block.prediction.next_pc;
      end
      if (entry.actual_next != block.prediction.next_pc) begin
        on_path[thread] = 1'b0;
        entry.resolved = 1'b0;
        mispredicted_blocks[thread]++;
        redirect_pending[thread] = 1'b1;
        redirect_due[thread] = block.cycle + random.between(redirect_delay_min, redirect_delay_max);
        redirect_tag[thread] = block.tag;
        redirect_pc[thread] = entry.actual_next;
      end
      expected_pc[thread] = entry.actual_next;
      inflight[thread].push_back(entry);
    endfunction

    function void drop_younger(bit thread, logic [5:0] tag);
      int position = -1;
      for (int i = 0; i < inflight[thread].size(); i++)
        if (inflight[thread][i].block.tag == tag)
          position = i;
      if (position < 0)
        return;
      while (inflight[thread].size() > position + 1)
        void'(inflight[thread].pop_back());
      inflight[thread][position].resolved = 1'b1;
    endfunction

    function void fill_idle(ref inputs_t request);
      request.fetch_thread = random.next() & 1;
      request.fetch_pc = random.address();
      request.redirect_thread = random.next() & 1;
      request.redirect_pc = random.address();
      request.redirect_tag = 6'(random.next());
      request.retire_thread = random.next() & 1;
      request.retire_pc = random.address();
      request.retire_outcome = 8'(random.next());
      request.retire_target = random.address();
      request.retire_tag = 6'(random.next());
      request.retire_counters = 16'(random.next());
      request.retire_lhist = 16'(random.next());
      request.retire_conf = 2'(random.next());
    endfunction

    function void retire_fields(inflight_t entry, ref inputs_t request);
      request.retire_valid = 1'b1;
      request.retire_thread = entry.block.thread;
      request.retire_pc = entry.block.pc;
      request.retire_outcome = entry.outcome;
      request.retire_target = entry.actual_next;
      request.retire_tag = entry.block.tag;
      request.retire_counters = entry.block.prediction.counters;
      request.retire_lhist = entry.block.prediction.local_history;
      request.retire_conf = entry.block.prediction.confidence;
    endfunction

    function bit head_ready(bit thread, int cycle);
      if (retire_hold[thread] || mode[thread] == MODE_MANUAL || inflight[thread].size() == 0)
        return 1'b0;
      return inflight[thread][0].resolved && inflight[thread][0].eligible_cycle <= cycle;
    endfunction

    // requests for cycle n, with ready as it is in cycle n
    function void decide(int cycle, bit ready, ref inputs_t request);
      bit fetch_thread_busy [2] = '{1'b0, 1'b0};
      request.fetch_valid = 1'b0;
      request.redirect_valid = 1'b0;
      request.retire_valid = 1'b0;
      fill_idle(request);

      if (forced_fetch) begin
        request.fetch_valid = 1'b1;
        request.fetch_thread = forced_fetch_request.fetch_thread;
        request.fetch_pc = forced_fetch_request.fetch_pc;
      end else if (ready) begin
        for (int t = 0; t < 2; t++) begin
          if (!request.fetch_valid && start_pending[t]) begin
            request.fetch_valid = 1'b1;
            request.fetch_thread = t;
            request.fetch_pc = start_pc[t];
          end
        end
        if (!request.fetch_valid && interrupt_per_mille > 0 && random.below(1000) < interrupt_per_mille) begin
          int t = random.below(2);
          if (mode[t] == MODE_PROGRAM && on_path[t] && programs[t] != null) begin
            request.fetch_valid = 1'b1;
            request.fetch_thread = t;
            request.fetch_pc = programs[t].block_pc(random.below(programs[t].segments * programs[t].segment_blocks));
          end
        end
      end
      if (request.fetch_valid && ready)
        fetch_thread_busy[request.fetch_thread] = 1'b1;

      if (forced_redirect) begin
        request.redirect_valid = 1'b1;
        request.redirect_thread = forced_redirect_request.redirect_thread;
        request.redirect_pc = forced_redirect_request.redirect_pc;
        request.redirect_tag = forced_redirect_request.redirect_tag;
        forced_redirect = 1'b0;
        redirects_issued[request.redirect_thread]++;
        if (forced_redirect_effective && !fetch_thread_busy[request.redirect_thread]) begin
          drop_younger(request.redirect_thread, request.redirect_tag);
          path_start[request.redirect_thread] = cycle + 2;
        end
      end else begin
        for (int t = 0; t < 2; t++) begin
          if (!request.redirect_valid && redirect_pending[t] && redirect_due[t] <= cycle && !fetch_thread_busy[t]) begin
            request.redirect_valid = 1'b1;
            request.redirect_thread = t;
            request.redirect_pc = redirect_pc[t];
            request.redirect_tag = redirect_tag[t];
            redirect_pending[t] = 1'b0;
            redirects_issued[t]++;
            on_path[t] = 1'b1;
            path_start[t] = cycle + 2;
            drop_younger(t, redirect_tag[t]);
          end
        end
      end

      if (forced_retire) begin
        request.retire_valid = 1'b1;
        request.retire_thread = forced_retire_request.retire_thread;
        request.retire_pc = forced_retire_request.retire_pc;
        request.retire_outcome = forced_retire_request.retire_outcome;
        request.retire_target = forced_retire_request.retire_target;
        request.retire_tag = forced_retire_request.retire_tag;
        request.retire_counters = forced_retire_request.retire_counters;
        request.retire_lhist = forced_retire_request.retire_lhist;
        request.retire_conf = forced_retire_request.retire_conf;
        if (ready) begin
          forced_retire = 1'b0;
          forced_retire_cycle = cycle;
          committed[request.retire_thread] = {committed[request.retire_thread][61:0], request.retire_target[6:5]};
          if (inflight[request.retire_thread].size() > 0 && mode[request.retire_thread] != MODE_MANUAL &&
              inflight[request.retire_thread][0].block.tag == request.retire_tag &&
              inflight[request.retire_thread][0].actual_next == request.retire_target)
            void'(inflight[request.retire_thread].pop_front());
          else begin
            history_valid[request.retire_thread] = 1'b0;
            for (int i = 0; i < inflight[request.retire_thread].size(); i++)
              inflight[request.retire_thread][i].checked = 1'b0;
            if (inflight[request.retire_thread].size() > 0 && mode[request.retire_thread] == MODE_MANUAL)
              void'(inflight[request.retire_thread].pop_front());
          end
        end
      end else if (ready && retire_enable) begin
        for (int k = 0; k < 2; k++) begin
          int t = (retire_turn + k) % 2;
          if (!request.retire_valid && head_ready(t, cycle)) begin
            inflight_t entry = inflight[t].pop_front();
            retire_fields(entry, request);
            retire_turn = 1 - t;
            retired[t]++;
            if (entry.checked && entry.block.history != committed[t])
              mismatch($sformatf("cycle %0d: thread %0d block %h retires with committed history %h but was looked up with %h",
                                 cycle, t, entry.block.pc, committed[t], entry.block.history));
            if (entry.checked)
              history_checks++;
            committed[t] = {committed[t][61:0], entry.actual_next[6:5]};
          end
        end
      end

      if (request.fetch_valid && ready) begin
        int t = request.fetch_thread;
        if (forced_fetch)
          forced_fetch_cycle = cycle;
        forced_fetch = 1'b0;
        start_pending[t] = 1'b0;
        fetches_issued[t]++;
        inflight[t].delete();
        history_valid[t] = 1'b1;
        on_path[t] = 1'b1;
        expected_pc[t] = request.fetch_pc;
        path_start[t] = cycle + 2;
        redirect_pending[t] = 1'b0;
      end
    endfunction
  endclass

endpackage
