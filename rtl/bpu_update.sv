module bpu_update (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            retire_valid,
  input  logic            retire_thread,
  input  logic [19:2]     retire_pc,
  input  logic [7:0]      retire_outcome,
  input  logic [47:2]     retire_target,
  input  logic [5:0]      retire_tag,
  input  logic [15:0]     retire_counters,
  input  logic [15:0]     retire_lhist,
  input  logic [1:0]      retire_conf,
  output logic            retire_ready,
  output logic            fetch_ready,

  input  logic            update_enable,
  input  logic [1:0][5:0] committed_fold,
  input  logic [1:0]      retire_redirected,
  output logic [1:0]      retire_request,
  output logic [5:0]      retire_pending_tag,
  output logic [1:0]      retire_bits,

  output logic [7:0]      pht_write_enable,
  output logic [6:0]      pht_write_row,
  output logic [3:0]      pht_write_slices,
  output logic [15:0]     pht_write_value,
  output logic [3:0]      lht_write_enable,
  output logic [6:0]      lht_write_row,
  output logic [3:0]      lht_write_slices,
  output logic [15:0]     lht_write_value,
  output logic [7:0]      brt_write_enable,
  output logic [6:0]      brt_write_row,
  output logic            brt_write_target,
  output logic [63:0]     brt_write_value
);

  logic        retire_pending;
  logic        retire_pending_thread;
  logic [19:2] retire_pending_pc;
  logic [7:0]  retire_pending_outcome;
  logic [47:2] retire_pending_target;
  logic [15:0] retire_pending_counters;
  logic [15:0] retire_pending_lhist;
  logic [1:0]  retire_pending_conf;
  logic        retire_gated_clk;

  logic        retire_ready_state;
  logic        fetch_ready_state;
  logic        initializing;
  logic [6:0]  init_row;
  logic        table_write;
  logic [5:0]  local_fold;
  logic [15:0] stepped_counters;
  logic        target_write;
  logic [1:0]  written_confidence;

  // retire register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= retire_valid && retire_ready_state;
    end
  end

  bpu_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire_valid && retire_ready_state),
    .scan_en   (scan_en),
    .gated_clk (retire_gated_clk)
  );

  always_ff @(posedge retire_gated_clk) begin
    retire_pending_thread <= retire_thread;
    retire_pending_pc <= retire_pc;
    retire_pending_outcome <= retire_outcome;
    retire_pending_target <= retire_target;
    retire_pending_tag <= retire_tag;
    retire_pending_counters <= retire_counters;
    retire_pending_lhist <= retire_lhist;
    retire_pending_conf <= retire_conf;
  end

  // histories and checkpoints
  assign retire_request = {retire_pending && retire_pending_thread, retire_pending && !retire_pending_thread};
  assign retire_bits = retire_pending_target[6:5];

  // table initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      retire_ready_state <= 1'b0;
      fetch_ready_state <= 1'b0;
    end else if (initializing) begin
      init_row <= init_row + 7'd1;
      retire_ready_state <= init_row == 7'd127;
      fetch_ready_state <= init_row == 7'd127;
    end
  end

  // low in every cycle of a core reset, so that no request is taken at a reset edge
  assign retire_ready = retire_ready_state && rst_n;
  assign fetch_ready = fetch_ready_state && rst_n;

  assign initializing = !retire_ready_state;
  assign table_write = retire_pending && update_enable;

  // counter step
  for (genvar slot = 0; slot < 8; slot++) begin : gen_counter
    logic [1:0] counter;

    assign counter = retire_pending_counters[2 * slot +: 2];

    always_comb begin
      if (retire_pending_outcome[slot]) begin
        stepped_counters[2 * slot +: 2] = (counter == 2'd3) ? 2'd3 : counter + 2'd1;
      end else begin
        stepped_counters[2 * slot +: 2] = (counter == 2'd0) ? 2'd0 : counter - 2'd1;
      end
    end
  end

  // pattern table write
  assign local_fold = retire_pending_lhist[5:0] ^ retire_pending_lhist[11:6] ^ {2'b00, retire_pending_lhist[15:12]};

  always_comb begin
    if (initializing) begin
      pht_write_enable = 8'hff;
      pht_write_row = init_row;
      pht_write_slices = 4'hf;
      pht_write_value = 16'h5555;
    end else begin
      pht_write_enable = table_write ? 8'(1) << local_fold[4:2] : 8'h00;
      pht_write_row = {committed_fold[retire_pending_thread], local_fold[5]};
      pht_write_slices = 4'(1) << local_fold[1:0];
      pht_write_value = stepped_counters;
    end
  end

  // local history table write
  always_comb begin
    if (initializing) begin
      lht_write_enable = 4'hf;
      lht_write_row = init_row;
      lht_write_slices = 4'hf;
      lht_write_value = 16'h0000;
    end else begin
      lht_write_enable = table_write ? 4'(1) << retire_pending_pc[8:7] : 4'h0;
      lht_write_row = {retire_pending_thread, retire_pending_pc[14:9]};
      lht_write_slices = 4'(1) << retire_pending_pc[6:5];
      lht_write_value = {retire_pending_lhist[14:0], |retire_pending_outcome};
    end
  end

  // result table write
  assign target_write = |(retire_pending_outcome & (8'hff << retire_pending_pc[4:2]));
  assign written_confidence = retire_redirected[retire_pending_thread] ? 2'd0 : retire_pending_conf;

  always_comb begin
    if (initializing) begin
      brt_write_enable = 8'hff;
      brt_write_row = init_row;
      brt_write_target = 1'b1;
      brt_write_value = '0;
    end else begin
      brt_write_enable = table_write ? 8'(1) << retire_pending_pc[7:5] : 8'h00;
      brt_write_row = {retire_pending_thread, retire_pending_pc[13:8]};
      brt_write_target = target_write;
      brt_write_value = {1'b1, retire_pending_thread, retire_pending_pc[19:14], written_confidence, retire_pending_outcome,
                         retire_pending_target};
    end
  end

endmodule
