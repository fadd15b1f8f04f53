module bpu #(
  parameter int CHECKPOINTS = 48,
  parameter bit GATE_TABLE_CLOCKS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic         fetch_thread,
  input  logic [47:0]  fetch_pc,

  input  logic         redirect_valid,
  input  logic         redirect_thread,
  input  logic [47:0]  redirect_pc,
  input  logic [5:0]   redirect_tag,

  output logic         pred_valid,
  output logic         pred_thread,
  output logic [47:0]  pred_next_pc,
  output logic [7:0]   pred_dir,
  output logic [5:0]   pred_tag,
  output logic [15:0]  pred_counters,
  output logic [15:0]  pred_lhist,
  output logic [1:0]   pred_conf,

  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic         retire_thread,
  input  logic [47:0]  retire_pc,
  input  logic [7:0]   retire_outcome,
  input  logic [47:0]  retire_target,
  input  logic [5:0]   retire_tag,
  input  logic [15:0]  retire_counters,
  input  logic [15:0]  retire_lhist,
  input  logic [1:0]   retire_conf,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [6:0]   ring_in_hop,
  input  logic [7:0]   ring_in_reg,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [6:0]   ring_out_hop,
  output logic [7:0]   ring_out_reg,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic [551:0] refill_in,
  output logic [551:0] refill_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [1:0]      thread_enable;
  logic            bypass_enable;
  logic            update_enable;
  logic [1:0]      threshold;
  logic [1:0]      mispredict_event;
  logic [1:0]      error_events;

  logic [1:0]      fetch_restart;
  logic [1:0]      redirect_request;
  logic [5:0]      redirect_pending_tag;
  logic [1:0]      redirect_bits;
  logic [1:0]      allocate;
  logic [1:0]      allocate_bits;
  logic [1:0]      redirect_hit;
  logic [1:0]      redirect_error;
  logic [1:0]      retire_error;
  logic [1:0]      retire_redirected;
  logic [1:0]      available;
  logic [1:0][5:0] allocate_tag;
  logic [1:0][5:0] speculative_fold;
  logic [1:0][5:0] committed_fold;
  logic [1:0]      retire_request;
  logic [5:0]      retire_pending_tag;
  logic [1:0]      retire_bits;

  logic            phase;
  logic            lookup_start;
  logic [47:2]     lookup_pc;
  logic            table_read_enable;
  logic            continue_lookup;
  logic [14:8]     resume_pc;
  logic            lookup_valid;
  logic            taken;
  logic [47:2]     taken_target;
  logic [47:5]     fall_through;
  logic [7:0]      direction;
  logic [15:0]     counters;
  logic [15:0]     local_history;
  logic [1:0]      confidence;

  logic [7:0]      pht_write_enable;
  logic [6:0]      pht_write_row;
  logic [3:0]      pht_write_slices;
  logic [15:0]     pht_write_value;
  logic [3:0]      lht_write_enable;
  logic [6:0]      lht_write_row;
  logic [3:0]      lht_write_slices;
  logic [15:0]     lht_write_value;
  logic [7:0]      brt_write_enable;
  logic [6:0]      brt_write_row;
  logic            brt_write_target;
  logic [63:0]     brt_write_value;

  logic [551:0]    refill_middle;

  bpu_front u_front (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_thread         (fetch_thread),
    .fetch_pc             (fetch_pc[47:2]),
    .redirect_valid       (redirect_valid),
    .redirect_thread      (redirect_thread),
    .redirect_pc          (redirect_pc[47:2]),
    .redirect_tag         (redirect_tag),
    .pred_valid           (pred_valid),
    .pred_thread          (pred_thread),
    .pred_next_pc         (pred_next_pc),
    .pred_dir             (pred_dir),
    .pred_tag             (pred_tag),
    .pred_counters        (pred_counters),
    .pred_lhist           (pred_lhist),
    .pred_conf            (pred_conf),
    .thread_enable        (thread_enable),
    .mispredict_event     (mispredict_event),
    .error_events         (error_events),
    .fetch_restart        (fetch_restart),
    .redirect_request     (redirect_request),
    .redirect_pending_tag (redirect_pending_tag),
    .redirect_bits        (redirect_bits),
    .allocate             (allocate),
    .allocate_bits        (allocate_bits),
    .redirect_hit         (redirect_hit),
    .redirect_error       (redirect_error),
    .retire_error         (retire_error),
    .available            (available),
    .allocate_tag         (allocate_tag),
    .phase                (phase),
    .lookup_start         (lookup_start),
    .lookup_pc            (lookup_pc),
    .table_read_enable    (table_read_enable),
    .continue_lookup      (continue_lookup),
    .resume_pc            (resume_pc),
    .lookup_valid         (lookup_valid),
    .taken                (taken),
    .taken_target         (taken_target),
    .fall_through         (fall_through),
    .direction            (direction),
    .counters             (counters),
    .local_history        (local_history),
    .confidence           (confidence)
  );

  bpu_history #(
    .CHECKPOINTS (CHECKPOINTS)
  ) u_history0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fetch_restart     (fetch_restart[0]),
    .redirect_request  (redirect_request[0]),
    .redirect_tag      (redirect_pending_tag),
    .redirect_bits     (redirect_bits),
    .retire_request    (retire_request[0]),
    .retire_tag        (retire_pending_tag),
    .retire_bits       (retire_bits),
    .allocate          (allocate[0]),
    .allocate_bits     (allocate_bits),
    .redirect_hit      (redirect_hit[0]),
    .redirect_error    (redirect_error[0]),
    .retire_error      (retire_error[0]),
    .retire_redirected (retire_redirected[0]),
    .available         (available[0]),
    .allocate_tag      (allocate_tag[0]),
    .speculative_fold  (speculative_fold[0]),
    .committed_fold    (committed_fold[0])
  );

  bpu_history #(
    .CHECKPOINTS (CHECKPOINTS)
  ) u_history1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fetch_restart     (fetch_restart[1]),
    .redirect_request  (redirect_request[1]),
    .redirect_tag      (redirect_pending_tag),
    .redirect_bits     (redirect_bits),
    .retire_request    (retire_request[1]),
    .retire_tag        (retire_pending_tag),
    .retire_bits       (retire_bits),
    .allocate          (allocate[1]),
    .allocate_bits     (allocate_bits),
    .redirect_hit      (redirect_hit[1]),
    .redirect_error    (redirect_error[1]),
    .retire_error      (retire_error[1]),
    .retire_redirected (retire_redirected[1]),
    .available         (available[1]),
    .allocate_tag      (allocate_tag[1]),
    .speculative_fold  (speculative_fold[1]),
    .committed_fold    (committed_fold[1])
  );

  bpu_lookup #(
    .GATE_TABLE_CLOCKS (GATE_TABLE_CLOCKS)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .lookup_start      (lookup_start),
    .lookup_pc         (lookup_pc),
    .speculative_fold  (speculative_fold),
    .bypass_enable     (bypass_enable),
    .threshold         (threshold),
    .table_read_enable (table_read_enable),
    .continue_lookup   (continue_lookup),
    .resume_pc         (resume_pc),
    .pht_write_enable  (pht_write_enable),
    .pht_write_row     (pht_write_row),
    .pht_write_slices  (pht_write_slices),
    .pht_write_value   (pht_write_value),
    .lht_write_enable  (lht_write_enable),
    .lht_write_row     (lht_write_row),
    .lht_write_slices  (lht_write_slices),
    .lht_write_value   (lht_write_value),
    .brt_write_enable  (brt_write_enable),
    .brt_write_row     (brt_write_row),
    .brt_write_target  (brt_write_target),
    .brt_write_value   (brt_write_value),
    .lookup_valid      (lookup_valid),
    .taken             (taken),
    .taken_target      (taken_target),
    .fall_through      (fall_through),
    .direction         (direction),
    .counters          (counters),
    .local_history     (local_history),
    .confidence        (confidence)
  );

  bpu_update u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .retire_valid       (retire_valid),
    .retire_thread      (retire_thread),
    .retire_pc          (retire_pc[19:2]),
    .retire_outcome     (retire_outcome),
    .retire_target      (retire_target[47:2]),
    .retire_tag         (retire_tag),
    .retire_counters    (retire_counters),
    .retire_lhist       (retire_lhist),
    .retire_conf        (retire_conf),
    .retire_ready       (retire_ready),
    .fetch_ready        (fetch_ready),
    .update_enable      (update_enable),
    .committed_fold     (committed_fold),
    .retire_redirected  (retire_redirected),
    .retire_request     (retire_request),
    .retire_pending_tag (retire_pending_tag),
    .retire_bits        (retire_bits),
    .pht_write_enable   (pht_write_enable),
    .pht_write_row      (pht_write_row),
    .pht_write_slices   (pht_write_slices),
    .pht_write_value    (pht_write_value),
    .lht_write_enable   (lht_write_enable),
    .lht_write_row      (lht_write_row),
    .lht_write_slices   (lht_write_slices),
    .lht_write_value    (lht_write_value),
    .brt_write_enable   (brt_write_enable),
    .brt_write_row      (brt_write_row),
    .brt_write_target   (brt_write_target),
    .brt_write_value    (brt_write_value)
  );

  bpu_ring u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .init_done        (retire_ready),
    .mispredict_event (mispredict_event),
    .error_events     (error_events),
    .thread_enable    (thread_enable),
    .bypass_enable    (bypass_enable),
    .update_enable    (update_enable),
    .threshold        (threshold),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_hop      (ring_in_hop),
    .ring_in_reg      (ring_in_reg),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_done    (ring_out_done),
    .ring_out_hop     (ring_out_hop),
    .ring_out_reg     (ring_out_reg),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready)
  );

  refill_stage u_refill_first (
    .clk      (clk),
    .data_in  (refill_in),
    .data_out (refill_middle)
  );

  refill_stage u_refill_second (
    .clk      (clk),
    .data_in  (refill_middle),
    .data_out (refill_out)
  );

  // scan insertion rewires the chain outputs
  assign scan_out = '0;

endmodule
