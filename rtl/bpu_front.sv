module bpu_front (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            fetch_valid,
  input  logic            fetch_ready,
  input  logic            fetch_thread,
  input  logic [47:2]     fetch_pc,
  input  logic            redirect_valid,
  input  logic            redirect_thread,
  input  logic [47:2]     redirect_pc,
  input  logic [5:0]      redirect_tag,

  output logic            pred_valid,
  output logic            pred_thread,
  output logic [47:0]     pred_next_pc,
  output logic [7:0]      pred_dir,
  output logic [5:0]      pred_tag,
  output logic [15:0]     pred_counters,
  output logic [15:0]     pred_lhist,
  output logic [1:0]      pred_conf,

  input  logic [1:0]      thread_enable,
  output logic [1:0]      mispredict_event,
  output logic [1:0]      error_events,

  output logic [1:0]      fetch_restart,
  output logic [1:0]      redirect_request,
  output logic [5:0]      redirect_pending_tag,
  output logic [1:0]      redirect_bits,
  output logic [1:0]      allocate,
  output logic [1:0]      allocate_bits,
  input  logic [1:0]      redirect_hit,
  input  logic [1:0]      redirect_error,
  input  logic [1:0]      retire_error,
  input  logic [1:0]      available,
  input  logic [1:0][5:0] allocate_tag,

  output logic            phase,
  output logic            lookup_start,
  output logic [47:2]     lookup_pc,
  output logic            table_read_enable,
  output logic            continue_lookup,
  output logic [14:8]     resume_pc,
  input  logic            lookup_valid,
  input  logic            taken,
  input  logic [47:2]     taken_target,
  input  logic [47:5]     fall_through,
  input  logic [7:0]      direction,
  input  logic [15:0]     counters,
  input  logic [15:0]     local_history,
  input  logic [1:0]      confidence
);

  logic            fetch_pending;
  logic            fetch_pending_thread;
  logic [47:2]     fetch_pending_pc;
  logic            redirect_pending;
  logic            redirect_pending_thread;
  logic [47:2]     redirect_pending_pc;
  logic            fetch_gated_clk;
  logic            redirect_gated_clk;
  logic            prediction_gated_clk;

  logic [1:0]      running;
  logic [1:0][47:2] thread_pc;
  logic [1:0][47:2] thread_pc_next;
  logic [1:0]      restart;
  logic [1:0][47:2] restart_pc;
  logic            finish_thread;
  logic            finish;
  logic [47:0]     next_pc;

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // fetch request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_valid && fetch_ready;
    end
  end

  bpu_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_valid && fetch_ready),
    .scan_en   (scan_en),
    .gated_clk (fetch_gated_clk)
  );

  always_ff @(posedge fetch_gated_clk) begin
    fetch_pending_thread <= fetch_thread;
    fetch_pending_pc <= fetch_pc;
  end

  // redirect register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_pending <= 1'b0;
    end else begin
      redirect_pending <= redirect_valid;
    end
  end

  bpu_clock_gate u_redirect_gate (
    .clk       (clk),
    .enable    (redirect_valid),
    .scan_en   (scan_en),
    .gated_clk (redirect_gated_clk)
  );

  always_ff @(posedge redirect_gated_clk) begin
    redirect_pending_thread <= redirect_thread;
    redirect_pending_pc <= redirect_pc;
    redirect_pending_tag <= redirect_tag;
  end

  // restart per thread
  // both lookups of a thread that restarts in this cycle are on the old path and are dropped
  for (genvar thread = 0; thread < 2; thread++) begin : gen_thread
    assign fetch_restart[thread] = fetch_pending && (fetch_pending_thread == 1'(thread));
    assign redirect_request[thread] = redirect_pending && (redirect_pending_thread == 1'(thread));
    assign restart[thread] = fetch_restart[thread] || (redirect_request[thread] && redirect_hit[thread]);
    assign restart_pc[thread] = fetch_restart[thread] ? fetch_pending_pc : redirect_pending_pc;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[thread] <= 1'b0;
      end else if (fetch_restart[thread]) begin
        running[thread] <= 1'b1;
      end
    end

    always_comb begin
      if (restart[thread]) begin
        thread_pc_next[thread] = restart_pc[thread];
      end else if (allocate[thread]) begin
        thread_pc_next[thread] = next_pc[47:2];
      end else begin
        thread_pc_next[thread] = thread_pc[thread];
      end
    end

    always_ff @(posedge clk) begin
      thread_pc[thread] <= thread_pc_next[thread];
    end

    assign allocate[thread] = finish && (finish_thread == 1'(thread));
  end

  assign redirect_bits = redirect_pending_pc[6:5];
  assign mispredict_event = redirect_request;
  assign error_events = {|redirect_error && |retire_error, |redirect_error ^ |retire_error};

  // first cycle of the lookup
  assign lookup_start = running[phase] && thread_enable[phase] && available[phase] && !restart[phase];

  // second cycle and the next read
  assign finish_thread = !phase;
  assign finish = lookup_valid && !restart[finish_thread];
  assign continue_lookup = finish;
  assign table_read_enable = running[finish_thread] || fetch_restart[finish_thread];
  assign resume_pc = restart[finish_thread] ? restart_pc[finish_thread][14:8] : thread_pc[finish_thread][14:8];
  assign next_pc = taken ? {taken_target, 2'b00} : {fall_through, 5'b00000};
  assign allocate_bits = next_pc[6:5];

  // the thread that finishes now starts its next lookup in the following cycle
  always_ff @(posedge clk) begin
    lookup_pc <= thread_pc_next[finish_thread];
  end

  // prediction port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= finish;
    end
  end

  // the port fields hold while no prediction finishes, so they sit behind a gate that also opens in reset
  bpu_clock_gate u_prediction_gate (
    .clk       (clk),
    .enable    (finish || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (prediction_gated_clk)
  );

  always_ff @(posedge prediction_gated_clk) begin
    if (!rst_n) begin
      pred_thread <= 1'b0;
      pred_next_pc <= '0;
      pred_dir <= '0;
      pred_tag <= '0;
      pred_counters <= '0;
      pred_lhist <= '0;
      pred_conf <= '0;
    end else begin
      pred_thread <= finish_thread;
      pred_next_pc <= next_pc;
      pred_dir <= direction;
      pred_tag <= allocate_tag[finish_thread];
      pred_counters <= counters;
      pred_lhist <= local_history;
      pred_conf <= confidence;
    end
  end

endmodule
