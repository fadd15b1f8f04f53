package bpu_model_pkg;

  localparam int CHECKPOINTS = 48;
  localparam int RING_PERIOD_NS = 10;

  localparam int TABLE_PHT = 0;
  localparam int TABLE_LHT = 1;
  localparam int TABLE_BRT = 2;

  localparam int COUNTER_MISPREDICT0 = 0;
  localparam int COUNTER_MISPREDICT1 = 1;
  localparam int COUNTER_ERRORS = 2;

  localparam logic [5:0] DEFAULT_CONFIG = {2'd2, 4'hF};

  int mismatches = 0;

  function automatic void mismatch(string message);
    mismatches++;
    $display("ERROR: %s", message);
  endfunction

  function automatic logic [5:0] fold_global(logic [63:0] history);
    logic [5:0] folded = '0;
    for (int i = 0; i < 64; i += 6)
      folded ^= 6'(history >> i);
    return folded;
  endfunction

  function automatic logic [5:0] fold_local(logic [15:0] history);
    logic [5:0] folded = '0;
    for (int i = 0; i < 16; i += 6)
      folded ^= 6'(history >> i);
    return folded;
  endfunction

  function automatic logic [15:0] step_counters(logic [15:0] counters, logic [7:0] outcome);
    logic [15:0] stepped;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] counter = counters[2*i +: 2];
      if (outcome[i])
        counter = (counter == 2'd3) ? 2'd3 : counter + 2'd1;
      else
        counter = (counter == 2'd0) ? 2'd0 : counter - 2'd1;
      stepped[2*i +: 2] = counter;
    end
    return stepped;
  endfunction

  function automatic logic [47:0] fall_through(logic [47:0] pc);
    return {pc[47:5] + 43'd1, 5'b0};
  endfunction

  function automatic logic target_written(logic [47:0] pc, logic [7:0] outcome);
    return (outcome & (8'hFF << pc[4:2])) != 8'h00;
  endfunction

  class bpu_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [47:0] address();
      logic [31:0] high = next();
      logic [31:0] low = next();
      return {high[15:0], low} & 48'hFFFF_FFFF_FFFC;
    endfunction
  endclass

  typedef struct {
    int kind;
    int bank;
    int row;
    logic [63:0] data;
    logic [63:0] mask;
    int edge_number;
  } table_write_t;

  class bpu_tables;
    logic [63:0] pht [8][128];
    logic [63:0] lht [4][128];
    logic [63:0] brt [8][128];
    table_write_t pending [$];

    int collisions_pht_same;
    int collisions_pht_other;
    int collisions_lht_same;
    int collisions_lht_other;
    int collisions_brt_target;
    int collisions_brt_miss;
    bit pht_updated [4096];

    function void initialize();
      for (int row = 0; row < 128; row++) begin
        for (int bank = 0; bank < 8; bank++) begin
          pht[bank][row] = 64'h5555_5555_5555_5555;
          brt[bank][row] = 64'd0;
        end
        for (int bank = 0; bank < 4; bank++)
          lht[bank][row] = 64'd0;
      end
      for (int index = 0; index < 4096; index++)
        pht_updated[index] = 1'b0;
      pending.delete();
    endfunction

    function void write(int kind, int bank, int row, logic [63:0] data, logic [63:0] mask, int edge_number);
      table_write_t entry;
      entry.kind = kind;
      entry.bank = bank;
      entry.row = row;
      entry.data = data;
      entry.mask = mask;
      entry.edge_number = edge_number;
      pending.push_back(entry);
    endfunction

    function void apply(table_write_t entry);
      case (entry.kind)
        TABLE_PHT: pht[entry.bank][entry.row] = (pht[entry.bank][entry.row] & ~entry.mask) | (entry.data & entry.mask);
        TABLE_LHT: lht[entry.bank][entry.row] = (lht[entry.bank][entry.row] & ~entry.mask) | (entry.data & entry.mask);
        default:   brt[entry.bank][entry.row] = (brt[entry.bank][entry.row] & ~entry.mask) | (entry.data & entry.mask);
      endcase
    endfunction

    // writes older than every read still to come go into the arrays
    function void commit(int edge_limit);
      while (pending.size() > 0 && pending[0].edge_number < edge_limit) begin
        apply(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    // row as a read at this edge sees it, with any write of the same edge in collision
    function logic [63:0] read_row(int kind, int bank, int row, int edge_number, output bit collided,
                                   output table_write_t collision);
      logic [63:0] value;
      case (kind)
        TABLE_PHT: value = pht[bank][row];
        TABLE_LHT: value = lht[bank][row];
        default:   value = brt[bank][row];
      endcase
      collided = 1'b0;
      collision = '{default: 0};
      foreach (pending[i]) begin
        if (pending[i].kind == kind && pending[i].bank == bank && pending[i].row == row) begin
          if (pending[i].edge_number < edge_number)
            value = (value & ~pending[i].mask) | (pending[i].data & pending[i].mask);
          else if (pending[i].edge_number == edge_number) begin
            collided = 1'b1;
            collision = pending[i];
          end
        end
      end
      return value;
    endfunction

    function logic [15:0] read_pht(logic [11:0] index, int edge_number, bit count);
      bit collided;
      table_write_t collision;
      logic [63:0] row_data;
      int slice = index[1:0];
      row_data = read_row(TABLE_PHT, index[4:2], index[11:5], edge_number, collided, collision);
      if (!collided)
        return row_data[16*slice +: 16];
      if (collision.mask[16*slice +: 16] != 16'd0) begin
        if (count)
          collisions_pht_same++;
        return collision.data[16*slice +: 16];
      end
      if (count)
        collisions_pht_other++;
      return 16'h5555;
    endfunction

    function logic [15:0] read_lht(bit thread, logic [47:0] pc, int edge_number, bit count);
      bit collided;
      table_write_t collision;
      logic [63:0] row_data;
      int slice = pc[6:5];
      row_data = read_row(TABLE_LHT, pc[8:7], {thread, pc[14:9]}, edge_number, collided, collision);
      if (!collided)
        return row_data[16*slice +: 16];
      if (collision.mask[16*slice +: 16] != 16'd0) begin
        if (count)
          collisions_lht_same++;
        return collision.data[16*slice +: 16];
      end
      if (count)
        collisions_lht_other++;
      return 16'd0;
    endfunction

    function logic [63:0] read_brt(bit thread, logic [47:0] pc, int edge_number, bit count);
      bit collided;
      table_write_t collision;
      logic [63:0] row_data;
      row_data = read_row(TABLE_BRT, pc[7:5], {thread, pc[13:8]}, edge_number, collided, collision);
      if (!collided)
        return row_data;
      if (collision.mask[45:0] != 46'd0) begin
        if (count)
          collisions_brt_target++;
        return collision.data;
      end
      if (count)
        collisions_brt_miss++;
      return 64'd0;
    endfunction
  endclass

  typedef struct {
    logic [47:0] next_pc;
    logic [7:0]  direction;
    logic [15:0] counters;
    logic [15:0] local_history;
    logic [1:0]  confidence;
    bit          hit;
    bit          bypass;
    bit          threshold_sensitive;
    logic [11:0] pht_index;
    logic [7:0]  counter_direction;
    logic [7:0]  result;
    logic [1:0]  stored_confidence;
  } prediction_t;

  typedef struct {
    bit          fetch_ready;
    bit          retire_ready;
    bit          valid;
    bit          thread;
    logic [47:0] next_pc;
    logic [7:0]  direction;
    logic [5:0]  tag;
    logic [15:0] counters;
    logic [15:0] local_history;
    logic [1:0]  confidence;
  } outputs_t;

  typedef struct {
    bit          reset_n;
    bit          fetch_valid;
    bit          fetch_thread;
    logic [47:0] fetch_pc;
    bit          redirect_valid;
    bit          redirect_thread;
    logic [47:0] redirect_pc;
    logic [5:0]  redirect_tag;
    bit          retire_valid;
    bit          retire_thread;
    logic [47:0] retire_pc;
    logic [7:0]  retire_outcome;
    logic [47:0] retire_target;
    logic [5:0]  retire_tag;
    logic [15:0] retire_counters;
    logic [15:0] retire_lhist;
    logic [1:0]  retire_conf;
  } inputs_t;

  typedef struct {
    real start_ns;
    real end_ns;
    logic [5:0] value;
  } config_change_t;

  typedef struct {
    int  counter_id;
    real start_ns;
    real end_ns;
    real init_end_ns;
    bit  core_reset;
  } zero_point_t;

  typedef struct {
    int  counter_id;
    real sample_ns;
  } counter_event_t;

  // ring registers and the timing of what the core sees of them
  class bpu_ring_model;
    logic [3:0] control;
    logic [1:0] threshold;
    config_change_t changes [$];
    counter_event_t events [$];
    zero_point_t zeros [$];
    real ring_reset_start [$];
    real ring_reset_end [$];
    real margin_ns;

    function new(real clk_period_ns);
      control = 4'hF;
      threshold = 2'd2;
      margin_ns = 2.0 * clk_period_ns + 0.01;
      for (int id = 0; id < 3; id++) begin
        zero_point_t zero;
        zero.counter_id = id;
        zero.start_ns = 0.0;
        zero.end_ns = 0.0;
        zero.init_end_ns = 0.0;
        zero.core_reset = 1'b0;
        zeros.push_back(zero);
      end
    endfunction

    function logic [5:0] config_word();
      return {threshold, control};
    endfunction

    function void add_change(real start_ns, real end_ns);
      config_change_t change;
      change.start_ns = start_ns;
      change.end_ns = end_ns;
      change.value = config_word();
      changes.push_back(change);
    endfunction

    function bit listed(logic [5:0] candidates [$], logic [5:0] value);
      foreach (candidates[i])
        if (candidates[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // configurations that a lookup beginning L1 at time_ns may use
    function void config_candidates(real time_ns, ref logic [5:0] candidates [$]);
      candidates.delete();
      candidates.push_back(DEFAULT_CONFIG);
      foreach (changes[i]) begin
        if (changes[i].start_ns > time_ns)
          break;
        if (changes[i].end_ns <= time_ns)
          candidates.delete();
        if (!listed(candidates, changes[i].value))
          candidates.push_back(changes[i].value);
      end
    endfunction

    function bit update_enable_certain(real time_ns, output bit enable);
      logic [5:0] candidates [$];
      config_candidates(time_ns, candidates);
      enable = candidates[0][3];
      foreach (candidates[i])
        if (candidates[i][3] != enable)
          return 1'b0;
      return 1'b1;
    endfunction

    function void count_event(int id, real sample_ns);
      counter_event_t entry;
      entry.counter_id = id;
      entry.sample_ns = sample_ns;
      events.push_back(entry);
    endfunction

    function int count_between(int id, real from_ns, real to_ns);
      int count = 0;
      foreach (events[i])
        if (events[i].counter_id == id && events[i].sample_ns >= from_ns && events[i].sample_ns <= to_ns)
          count++;
      return count;
    endfunction

    function void core_reset(real start_ns);
      for (int id = 0; id < 3; id++) begin
        zero_point_t zero;
        zero.counter_id = id;
        zero.start_ns = start_ns;
        zero.end_ns = start_ns;
        zero.init_end_ns = -1.0;
        zero.core_reset = 1'b1;
        zeros.push_back(zero);
      end
    endfunction

    function void core_reset_released(real first_high_edge_ns);
      foreach (zeros[i])
        if (zeros[i].core_reset && zeros[i].init_end_ns < 0.0)
          zeros[i].end_ns = first_high_edge_ns;
    endfunction

    function void core_initialized(real ready_ns);
      foreach (zeros[i])
        if (zeros[i].core_reset && zeros[i].init_end_ns < 0.0)
          zeros[i].init_end_ns = ready_ns;
    endfunction

    function real last_core_reset(zero_point_t list [$]);
      real start_ns = 0.0;
      foreach (list[i])
        if (list[i].core_reset)
          start_ns = list[i].start_ns;
      return start_ns;
    endfunction

    // zero points of one counter, oldest first
    function void counter_zeros(int id, ref zero_point_t list [$]);
      list.delete();
      foreach (zeros[i])
        if (zeros[i].counter_id == id)
          list.push_back(zeros[i]);
    endfunction

    function void ring_reset(real edge_ns, bit first_edge);
      control = 4'hF;
      threshold = 2'd2;
      if (first_edge) begin
        ring_reset_start.push_back(edge_ns);
        ring_reset_end.push_back(edge_ns);
        add_change(edge_ns, edge_ns + 5.0 * RING_PERIOD_NS);
      end else begin
        ring_reset_end[$] = edge_ns;
        changes[$].end_ns = edge_ns + 5.0 * RING_PERIOD_NS;
      end
    endfunction

    // counts that a read accepted at read_ns may return after one zero point
    function void count_range(int id, zero_point_t zero, real read_ns, output int low, output int high);
      real age_ns = 6.0 * RING_PERIOD_NS + margin_ns;
      real certain_ns = zero.end_ns;
      // After a core reset every event from edge s counts, except inside the window of a clear
      // accepted before s, which the core may still apply then.
      if (zero.core_reset)
        foreach (zeros[i])
          if (zeros[i].counter_id == id && !zeros[i].core_reset && zeros[i].start_ns < zero.end_ns &&
              zeros[i].end_ns > certain_ns)
            certain_ns = zeros[i].end_ns;
      high = count_between(id, zero.start_ns, read_ns);
      if (read_ns - age_ns <= certain_ns)
        low = 0;
      else
        low = count_between(id, certain_ns, read_ns - age_ns);
    endfunction

    function bit check_count(int id, real read_ns, logic [31:0] value, output string detail);
      int index = 0;
      int low;
      int high;
      bit accepted;
      zero_point_t list [$];
      zero_point_t zero;
      counter_zeros(id, list);
      foreach (list[i])
        if (list[i].start_ns <= read_ns)
          index = i;
      zero = list[index];
      count_range(id, zero, read_ns, low, high);
      accepted = int'(value) >= low && int'(value) <= high;
      detail = $sformatf("range %0d..%0d, %0d events since the last core reset", low, high,
                         count_between(id, last_core_reset(list), read_ns));
      if (zero.core_reset && index > 0 &&
          (zero.init_end_ns < 0.0 || read_ns <= zero.init_end_ns + 6.0 * RING_PERIOD_NS + margin_ns)) begin
        int held_low;
        int held_high;
        bit held;
        count_range(id, list[index - 1], zero.start_ns, held_low, held_high);
        held = int'(value) >= held_low && int'(value) <= held_high;
        if (zero.init_end_ns < 0.0 || read_ns < zero.init_end_ns) begin
          accepted = held;
          detail = $sformatf("range %0d..%0d held from before the core reset", held_low, held_high);
        end else begin
          accepted |= held;
          detail = {detail, $sformatf(" or %0d..%0d held from before the core reset", held_low, held_high)};
        end
      end
      // a read accepted less than 7 ring cycles after the first edge with ring_rst_n high may return 0
      // (reads fall on ring edges, so the half cycle only keeps the compare clear of rounding)
      foreach (ring_reset_start[i])
        if (read_ns >= ring_reset_start[i] &&
            read_ns - (ring_reset_end[i] + RING_PERIOD_NS) < 6.5 * RING_PERIOD_NS) begin
          accepted |= value == 32'd0;
          detail = {detail, " or 0 after the ring reset"};
        end
      return accepted;
    endfunction

    // whether check_count allows one value only for this read
    function bit count_exact(int id, real read_ns, output int value);
      int index = 0;
      int high;
      zero_point_t list [$];
      counter_zeros(id, list);
      foreach (list[i])
        if (list[i].start_ns <= read_ns)
          index = i;
      count_range(id, list[index], read_ns, value, high);
      if (value != high)
        return 1'b0;
      if (list[index].core_reset && index > 0 &&
          (list[index].init_end_ns < 0.0 || read_ns <= list[index].init_end_ns + 6.0 * RING_PERIOD_NS + margin_ns))
        return 1'b0;
      foreach (ring_reset_start[i])
        if (read_ns >= ring_reset_start[i] &&
            read_ns - (ring_reset_end[i] + RING_PERIOD_NS) < 6.5 * RING_PERIOD_NS && value != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // register access of a packet accepted at accept_ns
    function logic [31:0] access(bit write, logic [7:0] register, logic [31:0] data, real accept_ns,
                                 output int counter_id);
      logic [31:0] value = 32'd0;
      counter_id = -1;
      case (register)
        8'h00: value = {28'd0, control};
        8'h01: value = {30'd0, threshold};
        8'h02: counter_id = COUNTER_MISPREDICT0;
        8'h03: counter_id = COUNTER_MISPREDICT1;
        8'h04: counter_id = COUNTER_ERRORS;
        default: value = 32'd0;
      endcase
      if (write) begin
        case (register)
          8'h00: begin
            control = data[3:0];
            add_change(accept_ns, accept_ns + 5.0 * RING_PERIOD_NS);
          end
          8'h01: begin
            threshold = data[1:0];
            add_change(accept_ns, accept_ns + 5.0 * RING_PERIOD_NS);
          end
          8'h02, 8'h03, 8'h04: begin
            zero_point_t zero;
            zero.counter_id = counter_id;
            zero.start_ns = accept_ns;
            zero.end_ns = accept_ns + 5.0 * RING_PERIOD_NS;
            zero.init_end_ns = 0.0;
            zero.core_reset = 1'b0;
            zeros.push_back(zero);
          end
          default: ;
        endcase
        counter_id = -1;
      end
      return value;
    endfunction
  endclass

  class bpu_thread_state;
    logic [63:0] speculative;
    logic [63:0] committed;
    logic [63:0] checkpoint_history [CHECKPOINTS];
    bit checkpoint_flag [CHECKPOINTS];
    int oldest;
    int allocation;
    int count;
    bit reserved;
    bit running;
    logic [47:0] next_pc;
    int restart_edge;

    function new();
      reset();
    endfunction

    function void reset();
      speculative = 64'd0;
      committed = 64'd0;
      oldest = 0;
      allocation = 0;
      count = 0;
      reserved = 1'b0;
      running = 1'b0;
      next_pc = 48'd0;
      restart_edge = -100;
      for (int i = 0; i < CHECKPOINTS; i++)
        checkpoint_flag[i] = 1'b0;
    endfunction

    function bit allocated(int tag);
      return tag < CHECKPOINTS && ((tag - oldest + CHECKPOINTS) % CHECKPOINTS) < count;
    endfunction

    function bit available();
      return count <= CHECKPOINTS - 2 || (reserved && count <= CHECKPOINTS - 1);
    endfunction
  endclass

  typedef struct {
    bit          valid;
    int          edge_number;
    logic [63:0] speculative;
    bit          running;
    bit          available;
    int          count;
    int          restart_edge;
    real         time_ns;
  } snapshot_t;

  typedef struct {
    bit          thread;
    int          cycle;
    logic [5:0]  tag;
    logic [47:0] pc;
    logic [63:0] history;
    prediction_t prediction;
  } block_t;

  class bpu_model;
    bpu_tables tables;
    bpu_thread_state threads [2];
    bpu_ring_model ring;

    snapshot_t snapshots [2][16];
    real edge_time [16];

    int reset_edge;
    int first_high_edge;
    real first_high_ns;
    bit reset_seen;
    bit in_reset;
    bit initialized;
    int ready_cycle;

    inputs_t sampled;
    bit sampled_fetch;
    bit sampled_retire;
    bit sampled_valid;

    outputs_t last_outputs;
    int restart_sample_edge [2];
    bit awaiting_first [2];

    int predictions;
    int predictions_thread [2];
    int hits_thread [2];
    int bypasses;
    int threshold_sensitive;
    int pht_observed_updates;
    int errors;
    int mispredicts [2];
    int effective_redirects;
    int ignored_redirects;
    int dropped_redirects;
    int applied_retires;
    int latency_max;
    int latency_count;

    block_t last_block;
    bit block_ready;
    logic [5:0] reference_config;

    function new(real clk_period_ns);
      tables = new();
      threads[0] = new();
      threads[1] = new();
      ring = new(clk_period_ns);
      tables.initialize();
      reset_edge = -1000;
      first_high_edge = -1000;
      first_high_ns = -1.0;
      reset_seen = 1'b0;
      in_reset = 1'b0;
      initialized = 1'b0;
      ready_cycle = -1;
      sampled_valid = 1'b0;
      last_outputs = '{default: 0};
      for (int t = 0; t < 2; t++) begin
        restart_sample_edge[t] = -100;
        awaiting_first[t] = 1'b0;
        for (int i = 0; i < 16; i++) begin
          snapshots[t][i].valid = 1'b0;
          snapshots[t][i].edge_number = -1000;
        end
      end
      predictions = 0;
      bypasses = 0;
      threshold_sensitive = 0;
      pht_observed_updates = 0;
      errors = 0;
      mispredicts = '{0, 0};
      predictions_thread = '{0, 0};
      hits_thread = '{0, 0};
      effective_redirects = 0;
      ignored_redirects = 0;
      dropped_redirects = 0;
      applied_retires = 0;
      latency_max = 0;
      latency_count = 0;
      reference_config = DEFAULT_CONFIG;
    endfunction

    function snapshot_t snapshot(bit thread, int edge_number);
      snapshot_t entry = snapshots[thread][edge_number & 15];
      if (entry.edge_number != edge_number)
        entry.valid = 1'b0;
      return entry;
    endfunction

    function bit phase_matches(bit thread, int cycle);
      return first_high_edge >= 0 && cycle >= first_high_edge && ((cycle - first_high_edge) % 2) == int'(thread);
    endfunction

    function void enable_candidates(bit thread, real time_ns, output bit may_run, output bit must_run);
      logic [5:0] candidates [$];
      ring.config_candidates(time_ns, candidates);
      may_run = 1'b0;
      must_run = 1'b1;
      foreach (candidates[i]) begin
        may_run |= candidates[i][thread];
        must_run &= candidates[i][thread];
      end
    endfunction

    // L1 in cycle p-2 is decided on the state after edge p-3
    function bit lookup_may_begin(bit thread, int cycle, bit strict);
      snapshot_t state = snapshot(thread, cycle - 3);
      bit may_run;
      bit must_run;
      if (!state.valid || !initialized)
        return 1'b0;
      if (!phase_matches(thread, cycle))
        return 1'b0;
      if (!state.running || !state.available)
        return 1'b0;
      if (threads[thread].restart_edge > cycle - 3)
        return 1'b0;
      enable_candidates(thread, state.time_ns, may_run, must_run);
      return strict ? must_run : may_run;
    endfunction

    function prediction_t evaluate(bit thread, logic [47:0] pc, logic [63:0] history, int cycle,
                                   logic [5:0] configuration, bit count);
      prediction_t result;
      logic [63:0] entry;
      logic [7:0] start_mask = 8'hFF << pc[4:2];
      bit bypass_enable = configuration[2];
      logic [1:0] threshold = configuration[5:4];
      bit reference_bypass;

      result.local_history = tables.read_lht(thread, pc, cycle - 3, count);
      entry = tables.read_brt(thread, pc, cycle - 3, count);
      result.pht_index = {fold_global(history), fold_local(result.local_history)};
      result.counters = tables.read_pht(result.pht_index, cycle - 2, count);
      for (int i = 0; i < 8; i++)
        result.counter_direction[i] = result.counters[2*i + 1];
      result.hit = entry[63] && entry[62] == thread && entry[61:56] == pc[19:14];
      result.stored_confidence = entry[55:54];
      result.result = entry[53:46];
      result.bypass = result.hit && bypass_enable && entry[55:54] >= threshold;
      reference_bypass = result.hit && reference_config[2] && entry[55:54] >= reference_config[5:4];
      result.threshold_sensitive = result.bypass != reference_bypass &&
                                   ((result.result ^ result.counter_direction) & start_mask) != 8'd0;
      result.direction = (result.bypass ? result.result : result.counter_direction) & start_mask;
      if (result.direction != 8'd0 && result.hit)
        result.next_pc = {entry[45:0], 2'b00};
      else
        result.next_pc = fall_through(pc);
      if (!result.hit)
        result.confidence = 2'd0;
      else if (result.counter_direction == result.result)
        result.confidence = (entry[55:54] == 2'd3) ? 2'd3 : entry[55:54] + 2'd1;
      else
        result.confidence = (entry[55:54] == 2'd0) ? 2'd0 : entry[55:54] - 2'd1;
      return result;
    endfunction

    function bit same_prediction(prediction_t expected, outputs_t observed, logic [5:0] tag);
      return observed.next_pc == expected.next_pc && observed.direction == expected.direction &&
             observed.tag == tag && observed.counters == expected.counters &&
             observed.local_history == expected.local_history && observed.confidence == expected.confidence;
    endfunction

    function void check_prediction(int cycle, outputs_t observed);
      bit thread = observed.thread;
      bpu_thread_state state = threads[thread];
      snapshot_t lookup_state = snapshot(thread, cycle - 3);
      logic [5:0] candidates [$];
      prediction_t expected;
      bit found = 1'b0;
      logic [5:0] used_config;
      logic [5:0] tag = 6'(state.allocation);

      if (!lookup_may_begin(thread, cycle, 1'b0)) begin
        mismatch($sformatf("cycle %0d: thread %0d prediction not allowed (running %0d, count %0d, reserved %0d, phase %0d, restart edge %0d)",
                           cycle, thread, state.running, state.count, state.reserved,
                           phase_matches(thread, cycle), state.restart_edge));
        if (!lookup_state.valid)
          return;
      end
      if (lookup_state.speculative !== state.speculative)
        mismatch($sformatf("cycle %0d: thread %0d history changed inside a lookup", cycle, thread));

      ring.config_candidates(lookup_state.time_ns, candidates);
      foreach (candidates[i]) begin
        prediction_t trial = evaluate(thread, state.next_pc, lookup_state.speculative, cycle, candidates[i], 1'b0);
        if (!found && same_prediction(trial, observed, tag)) begin
          expected = trial;
          used_config = candidates[i];
          found = 1'b1;
        end
      end
      if (!found) begin
        used_config = candidates[candidates.size() - 1];
        expected = evaluate(thread, state.next_pc, lookup_state.speculative, cycle, used_config, 1'b0);
        mismatch($sformatf("cycle %0d: thread %0d pc %h prediction next_pc %h dir %h tag %0d counters %h lhist %h conf %0d, expected next_pc %h dir %h tag %0d counters %h lhist %h conf %0d (hit %0d bypass %0d index %h, %0d configurations)",
                           cycle, thread, state.next_pc, observed.next_pc, observed.direction, observed.tag,
                           observed.counters, observed.local_history, observed.confidence,
                           expected.next_pc, expected.direction, tag, expected.counters, expected.local_history,
                           expected.confidence, expected.hit, expected.bypass, expected.pht_index, candidates.size()));
      end
      void'(evaluate(thread, state.next_pc, lookup_state.speculative, cycle, used_config, 1'b1));

      predictions++;
      predictions_thread[thread]++;
      if (expected.hit)
        hits_thread[thread]++;
      if (expected.bypass)
        bypasses++;
      if (expected.threshold_sensitive)
        threshold_sensitive++;
      if (tables.pht_updated[expected.pht_index])
        pht_observed_updates++;
      if (awaiting_first[thread]) begin
        int latency = cycle - restart_sample_edge[thread];
        awaiting_first[thread] = 1'b0;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end

      last_block.thread = thread;
      last_block.cycle = cycle;
      last_block.tag = tag;
      last_block.pc = state.next_pc;
      last_block.history = state.speculative;
      last_block.prediction = expected;
      last_block.prediction.next_pc = observed.next_pc;
      block_ready = 1'b1;

      if (state.count >= CHECKPOINTS) begin
        mismatch($sformatf("cycle %0d: thread %0d allocation with every checkpoint in use", cycle, thread));
        return;
      end
      state.checkpoint_history[state.allocation] = state.speculative;
      state.checkpoint_flag[state.allocation] = 1'b0;
      state.allocation = (state.allocation + 1) % CHECKPOINTS;
      state.count++;
      state.reserved = 1'b0;
      state.speculative = {state.speculative[61:0], observed.next_pc[6:5]};
      state.next_pc = observed.next_pc;
    endfunction

    // the readies as they stand once rst_n of this cycle is driven
    function void check_outputs(int cycle, outputs_t observed, bit reset_n);
      bit reset_edge_before = reset_edge == cycle - 1;
      block_ready = 1'b0;
      if (!reset_n && (observed.fetch_ready || observed.retire_ready))
        mismatch($sformatf("cycle %0d: fetch_ready %0d, retire_ready %0d with rst_n low", cycle, observed.fetch_ready,
                           observed.retire_ready));
      if (!reset_seen)
        return;

      if (observed.fetch_ready != observed.retire_ready)
        mismatch($sformatf("cycle %0d: fetch_ready %0d and retire_ready %0d differ", cycle, observed.fetch_ready,
                           observed.retire_ready));
      if (!reset_n || reset_edge_before || in_reset) begin
        if (observed.fetch_ready && reset_n)
          mismatch($sformatf("cycle %0d: fetch_ready high in core reset", cycle));
      end else if (!initialized) begin
        if (observed.fetch_ready && cycle < first_high_edge + 128)
          mismatch($sformatf("cycle %0d: fetch_ready high %0d cycles after reset, before initialization ends",
                             cycle, cycle - first_high_edge));
        if (!observed.fetch_ready && cycle >= first_high_edge + 128)
          mismatch($sformatf("cycle %0d: fetch_ready still low %0d cycles after reset", cycle, cycle - first_high_edge));
        if (observed.fetch_ready) begin
          initialized = 1'b1;
          ready_cycle = cycle;
        end
      end else if (!observed.fetch_ready)
        mismatch($sformatf("cycle %0d: fetch_ready low after initialization", cycle));

      if (reset_edge_before) begin
        if (observed.valid || observed.thread || observed.next_pc != 48'd0 || observed.direction != 8'd0 ||
            observed.tag != 6'd0 || observed.counters != 16'd0 || observed.local_history != 16'd0 ||
            observed.confidence != 2'd0)
          mismatch($sformatf("cycle %0d: prediction outputs not 0 after a core reset edge", cycle));
      end else if (!observed.valid) begin
        if (observed.thread != last_outputs.thread || observed.next_pc != last_outputs.next_pc ||
            observed.direction != last_outputs.direction || observed.tag != last_outputs.tag ||
            observed.counters != last_outputs.counters || observed.local_history != last_outputs.local_history ||
            observed.confidence != last_outputs.confidence)
          mismatch($sformatf("cycle %0d: prediction outputs changed while pred_valid is low", cycle));
      end else
        check_prediction(cycle, observed);

      for (int t = 0; t < 2; t++) begin
        bit predicted = observed.valid && observed.thread == t;
        if (!predicted && !reset_edge_before && lookup_may_begin(t, cycle, 1'b1)) begin
          mismatch($sformatf("cycle %0d: thread %0d gave no prediction (count %0d, reserved %0d, restart edge %0d)",
                             cycle, t, threads[t].count, threads[t].reserved, threads[t].restart_edge));
        end
      end

      last_outputs = observed;
      last_outputs.valid = 1'b0;
      if (reset_edge_before)
        last_outputs = '{default: 0};
      for (int t = 0; t < 2; t++)
        take_snapshot(t, cycle - 1);
    endfunction

    function void take_snapshot(bit thread, int edge_number);
      snapshot_t entry;
      bpu_thread_state state = threads[thread];
      entry.valid = 1'b1;
      entry.edge_number = edge_number;
      entry.speculative = state.speculative;
      entry.running = state.running;
      entry.available = state.available();
      entry.count = state.count;
      entry.restart_edge = state.restart_edge;
      entry.time_ns = edge_time[edge_number & 15];
      snapshots[thread][edge_number & 15] = entry;
    endfunction

    function void apply_redirect(inputs_t request, int edge_number, real sample_ns, bit dropped);
      bpu_thread_state state = threads[request.redirect_thread];
      int tag = request.redirect_tag;
      mispredicts[request.redirect_thread]++;
      ring.count_event(request.redirect_thread ? COUNTER_MISPREDICT1 : COUNTER_MISPREDICT0, sample_ns);
      if (dropped) begin
        dropped_redirects++;
        return;
      end
      if (!state.running || !state.allocated(tag)) begin
        ignored_redirects++;
        errors++;
        ring.count_event(COUNTER_ERRORS, sample_ns);
        return;
      end
      effective_redirects++;
      state.speculative = {state.checkpoint_history[tag][61:0], request.redirect_pc[6:5]};
      state.checkpoint_flag[tag] = 1'b1;
      state.count = ((tag - state.oldest + CHECKPOINTS) % CHECKPOINTS) + 1;
      state.allocation = (tag + 1) % CHECKPOINTS;
      state.next_pc = request.redirect_pc;
      state.reserved = 1'b1;
      state.restart_edge = edge_number;
      restart_sample_edge[request.redirect_thread] = edge_number - 1;
      awaiting_first[request.redirect_thread] = 1'b1;
    endfunction

    function void apply_retire(inputs_t request, int edge_number, real sample_ns);
      bpu_thread_state state = threads[request.retire_thread];
      logic [63:0] history = state.committed;
      int tag = request.retire_tag;
      bit flag = state.allocated(tag) ? state.checkpoint_flag[tag] : 1'b0;
      bit update_enable;
      applied_retires++;

      state.committed = {state.committed[61:0], request.retire_target[6:5]};
      if (state.count == 0) begin
        errors++;
        ring.count_event(COUNTER_ERRORS, sample_ns);
      end else begin
        if (tag != state.oldest) begin
          errors++;
          ring.count_event(COUNTER_ERRORS, sample_ns);
        end
        state.oldest = (state.oldest + 1) % CHECKPOINTS;
        state.count--;
      end

      if (!ring.update_enable_certain(sample_ns, update_enable))
        mismatch($sformatf("edge %0d: retire sampled while the update enable may be changing", edge_number));
      if (update_enable)
        write_tables(request, history, flag, edge_number);
    endfunction

    function void write_tables(inputs_t request, logic [63:0] history, bit flag, int edge_number);
      logic [11:0] index = {fold_global(history), fold_local(request.retire_lhist)};
      logic [15:0] counters = step_counters(request.retire_counters, request.retire_outcome);
      logic [15:0] local_history = {request.retire_lhist[14:0], |request.retire_outcome};
      logic [63:0] entry;
      logic [63:0] mask;
      int slice;

      slice = index[1:0];
      tables.write(TABLE_PHT, index[4:2], index[11:5], 64'(counters) << (16*slice), 64'hFFFF << (16*slice), edge_number);
      tables.pht_updated[index] = 1'b1;

      slice = request.retire_pc[6:5];
      tables.write(TABLE_LHT, request.retire_pc[8:7], {request.retire_thread, request.retire_pc[14:9]},
                   64'(local_history) << (16*slice), 64'hFFFF << (16*slice), edge_number);

      entry = {1'b1, request.retire_thread, request.retire_pc[19:14], flag ? 2'd0 : request.retire_conf,
               request.retire_outcome, request.retire_target[47:2]};
      mask = {18'h3FFFF, 46'd0};
      if (target_written(request.retire_pc, request.retire_outcome))
        mask = 64'hFFFF_FFFF_FFFF_FFFF;
      tables.write(TABLE_BRT, request.retire_pc[7:5], {request.retire_thread, request.retire_pc[13:8]},
                   entry, mask, edge_number);
    endfunction

    function void apply_fetch(inputs_t request, int edge_number);
      bpu_thread_state state = threads[request.fetch_thread];
      state.speculative = state.committed;
      state.oldest = state.allocation;
      state.count = 0;
      state.next_pc = request.fetch_pc;
      state.reserved = 1'b1;
      state.running = 1'b1;
      state.restart_edge = edge_number;
      restart_sample_edge[request.fetch_thread] = edge_number - 1;
      awaiting_first[request.fetch_thread] = 1'b1;
    endfunction

    function void core_reset(int edge_number, real edge_ns);
      if (!in_reset)
        ring.core_reset(edge_ns);
      in_reset = 1'b1;
      reset_seen = 1'b1;
      reset_edge = edge_number;
      initialized = 1'b0;
      threads[0].reset();
      threads[1].reset();
      tables.initialize();
      sampled_valid = 1'b0;
      for (int t = 0; t < 2; t++) begin
        restart_sample_edge[t] = -100;
        awaiting_first[t] = 1'b0;
      end
    endfunction

    // edge n: apply what edge n-1 sampled, then sample cycle n's inputs
    function void apply_edge(int edge_number, real edge_ns, inputs_t request, outputs_t observed);
      edge_time[edge_number & 15] = edge_ns;
      if (!request.reset_n) begin
        core_reset(edge_number, edge_ns);
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        first_high_edge = edge_number;
        first_high_ns = edge_ns;
        ring.core_reset_released(edge_ns);
      end
      if (initialized && ready_cycle == edge_number)
        ring.core_initialized(edge_ns);
      tables.commit(edge_number - 4);

      if (sampled_valid) begin
        real sample_ns = edge_time[(edge_number - 1) & 15];
        for (int t = 0; t < 2; t++) begin
          bit fetch_here = sampled_fetch && sampled.fetch_thread == t;
          if (sampled.redirect_valid && sampled.redirect_thread == t)
            apply_redirect(sampled, edge_number, sample_ns, fetch_here);
          if (sampled_retire && sampled.retire_thread == t)
            apply_retire(sampled, edge_number, sample_ns);
          if (fetch_here)
            apply_fetch(sampled, edge_number);
        end
      end

      sampled = request;
      sampled_fetch = request.fetch_valid && observed.fetch_ready;
      sampled_retire = request.retire_valid && observed.retire_ready;
      sampled_valid = 1'b1;
    endfunction
  endclass

endpackage
