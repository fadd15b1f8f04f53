module bpu_lookup #(
  parameter bit GATE_TABLE_CLOCKS = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            phase,
  input  logic            lookup_start,
  input  logic [47:2]     lookup_pc,
  input  logic [1:0][5:0] speculative_fold,
  input  logic            bypass_enable,
  input  logic [1:0]      threshold,
  input  logic            table_read_enable,
  input  logic            continue_lookup,
  input  logic [14:8]     resume_pc,

  input  logic [7:0]      pht_write_enable,
  input  logic [6:0]      pht_write_row,
  input  logic [3:0]      pht_write_slices,
  input  logic [15:0]     pht_write_value,
  input  logic [3:0]      lht_write_enable,
  input  logic [6:0]      lht_write_row,
  input  logic [3:0]      lht_write_slices,
  input  logic [15:0]     lht_write_value,
  input  logic [7:0]      brt_write_enable,
  input  logic [6:0]      brt_write_row,
  input  logic            brt_write_target,
  input  logic [63:0]     brt_write_value,

  output logic            lookup_valid,
  output logic            taken,
  output logic [47:2]     taken_target,
  output logic [47:5]     fall_through,
  output logic [7:0]      direction,
  output logic [15:0]     counters,
  output logic [15:0]     local_history,
  output logic [1:0]      confidence
);

  localparam int LHT_GROUPS = 2;
  localparam int BRT_GROUPS = 4;

  logic [7:0][63:0] pht_data;
  logic [3:0][63:0] lht_data;
  logic [7:0][63:0] brt_data;
  logic [63:0]      pht_write_mask;
  logic [63:0]      lht_write_mask;
  logic [63:0]      brt_write_mask;

  logic [LHT_GROUPS-1:0][6:0]  lht_read_row;
  logic [BRT_GROUPS-1:0][6:0]  brt_read_row;
  logic [6:0]                  pht_read_row;
  logic [LHT_GROUPS-1:0][14:9] lht_taken_row;
  logic [LHT_GROUPS-1:0][14:9] lht_fall_row;
  logic [BRT_GROUPS-1:0][13:8] brt_taken_row;
  logic [BRT_GROUPS-1:0][13:8] brt_fall_row;

  logic [6:0]  lht_last_row;
  logic [6:0]  brt_last_row;
  logic [6:0]  pht_last_row;
  logic [3:0]  lht_written;
  logic [6:0]  lht_written_row;
  logic [3:0]  lht_written_slices;
  logic [15:0] lht_written_value;
  logic [7:0]  brt_written;
  logic [6:0]  brt_written_row;
  logic        brt_written_target;
  logic [63:0] brt_written_value;
  logic [7:0]  pht_written;
  logic [6:0]  pht_written_row;
  logic [3:0]  pht_written_slices;
  logic [15:0] pht_written_value;

  logic [63:0] read_history_word;
  logic [15:0] read_history_slice;
  logic        read_history_collision;
  logic [15:0] read_history;
  logic [5:0]  read_fold;
  logic [63:0] read_entry_word;
  logic        read_entry_collision;
  logic [63:0] read_entry;
  logic        read_hit;
  logic [1:0]  read_confidence;
  logic [7:0]  read_start_mask;
  logic [47:5] read_fall_through;

  logic        hit;
  logic        bypass;
  logic        bypass_taken;
  logic [7:0]  result;
  logic [1:0]  confidence_up;
  logic [1:0]  confidence_down;
  logic [7:0]  start_mask;
  logic [4:0]  pht_select;

  logic [63:0] pht_word;
  logic [15:0] pht_slice;
  logic        pht_collision;
  logic [7:0]  counter_direction;

  // write masks
  assign pht_write_mask = {{16{pht_write_slices[3]}}, {16{pht_write_slices[2]}}, {16{pht_write_slices[1]}}, {16{pht_write_slices[0]}}};
  assign lht_write_mask = {{16{lht_write_slices[3]}}, {16{lht_write_slices[2]}}, {16{lht_write_slices[1]}}, {16{lht_write_slices[0]}}};
  assign brt_write_mask = {{18{1'b1}}, {46{brt_write_target}}};

  // pattern table
  // With gated clocks a lookup reads only the bank that its local-history fold selects, since the other
  // banks' data is never used.
  for (genvar bank = 0; bank < 8; bank++) begin : gen_pht
    bpu_sram #(
      .GATE_CLOCKS  (GATE_TABLE_CLOCKS)
    ) u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (GATE_TABLE_CLOCKS ? lookup_start && read_fold[4:2] == 3'(bank) : lookup_start),
      .read_row     (pht_read_row),
      .read_data    (pht_data[bank]),
      .write_enable (pht_write_enable[bank]),
      .write_row    (pht_write_row),
      .write_data   ({4{pht_write_value}}),
      .write_mask   (pht_write_mask)
    );
  end

  // local history table
  for (genvar bank = 0; bank < 4; bank++) begin : gen_lht
    bpu_sram #(
      .GATE_CLOCKS  (GATE_TABLE_CLOCKS)
    ) u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (table_read_enable),
      .read_row     (lht_read_row[bank / 2]),
      .read_data    (lht_data[bank]),
      .write_enable (lht_write_enable[bank]),
      .write_row    (lht_write_row),
      .write_data   ({4{lht_write_value}}),
      .write_mask   (lht_write_mask)
    );
  end

  // result table
  for (genvar bank = 0; bank < 8; bank++) begin : gen_brt
    bpu_sram #(
      .GATE_CLOCKS  (GATE_TABLE_CLOCKS)
    ) u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (table_read_enable),
      .read_row     (brt_read_row[bank / 2]),
      .read_data    (brt_data[bank]),
      .write_enable (brt_write_enable[bank]),
      .write_row    (brt_write_row),
      .write_data   (brt_write_value),
      .write_mask   (brt_write_mask)
    );
  end

  // row select beside each group
  // every group keeps its own copy of both candidate rows, so only the taken bit crosses the block late
  for (genvar group = 0; group < LHT_GROUPS; group++) begin : gen_lht_row
    assign lht_read_row[group] = {!phase, continue_lookup ? (taken ? lht_taken_row[group] : lht_fall_row[group]) : resume_pc[14:9]};

    always_ff @(posedge clk) begin
      lht_taken_row[group] <= read_entry[12:7];
      lht_fall_row[group] <= read_fall_through[14:9];
    end
  end

  for (genvar group = 0; group < BRT_GROUPS; group++) begin : gen_brt_row
    assign brt_read_row[group] = {!phase, continue_lookup ? (taken ? brt_taken_row[group] : brt_fall_row[group]) : resume_pc[13:8]};

    always_ff @(posedge clk) begin
      brt_taken_row[group] <= read_entry[11:6];
      brt_fall_row[group] <= read_fall_through[13:8];
    end
  end

  // rows and writes seen by the bypass
  // a macro returns unknown data when one row is read and written at the same edge, so the lookup takes the
  // registered write in its place
  always_ff @(posedge clk) begin
    lht_last_row <= lht_read_row[0];
    brt_last_row <= brt_read_row[0];
    lht_written_row <= lht_write_row;
    lht_written_slices <= lht_write_slices;
    lht_written_value <= lht_write_value;
    brt_written_row <= brt_write_row;
    brt_written_target <= brt_write_target;
    brt_written_value <= brt_write_value;
    pht_written_row <= pht_write_row;
    pht_written_slices <= pht_write_slices;
    pht_written_value <= pht_write_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lht_written <= '0;
      brt_written <= '0;
      pht_written <= '0;
    end else begin
      lht_written <= lht_write_enable;
      brt_written <= brt_write_enable;
      pht_written <= pht_write_enable;
    end
  end

  // local history
  assign read_history_word = lht_data[lookup_pc[8:7]];
  assign read_history_slice = read_history_word[16 * lookup_pc[6:5] +: 16];
  assign read_history_collision = lht_written[lookup_pc[8:7]] && (lht_written_row == lht_last_row);

  always_comb begin
    if (!read_history_collision) begin
      read_history = read_history_slice;
    end else if (lht_written_slices[lookup_pc[6:5]]) begin
      read_history = lht_written_value;
    end else begin
      read_history = '0;
    end
  end

  assign read_fold = read_history[5:0] ^ read_history[11:6] ^ {2'b00, read_history[15:12]};
  assign pht_read_row = {speculative_fold[phase], read_fold[5]};

  // result entry
  assign read_entry_word = brt_data[lookup_pc[7:5]];
  assign read_entry_collision = brt_written[lookup_pc[7:5]] && (brt_written_row == brt_last_row);

  always_comb begin
    if (!read_entry_collision) begin
      read_entry = read_entry_word;
    end else if (brt_written_target) begin
      read_entry = brt_written_value;
    end else begin
      read_entry = '0;
    end
  end

  assign read_hit = read_entry[63] && (read_entry[62] == phase) && (read_entry[61:56] == lookup_pc[19:14]);
  assign read_confidence = read_entry[55:54];
  assign read_start_mask = 8'hff << lookup_pc[4:2];
  assign read_fall_through = lookup_pc[47:5] + 43'd1;

  // first cycle registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    hit <= read_hit;
    bypass <= read_hit && bypass_enable && (read_confidence >= threshold);
    bypass_taken <= |(read_entry[53:46] & read_start_mask);
    result <= read_entry[53:46];
    confidence_up <= (read_confidence == 2'd3) ? 2'd3 : read_confidence + 2'd1;
    confidence_down <= (read_confidence == 2'd0) ? 2'd0 : read_confidence - 2'd1;
    start_mask <= read_start_mask;
    taken_target <= read_entry[45:0];
    fall_through <= read_fall_through;
    pht_select <= read_fold[4:0];
    pht_last_row <= pht_read_row;
    local_history <= read_history;
  end

  // counters
  assign pht_word = pht_data[pht_select[4:2]];
  assign pht_slice = pht_word[16 * pht_select[1:0] +: 16];
  assign pht_collision = pht_written[pht_select[4:2]] && (pht_written_row == pht_last_row);

  always_comb begin
    if (!pht_collision) begin
      counters = pht_slice;
    end else if (pht_written_slices[pht_select[1:0]]) begin
      counters = pht_written_value;
    end else begin
      counters = 16'h5555;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_direction
    assign counter_direction[slot] = counters[2 * slot + 1];
  end

  // direction and next block
  assign taken = hit && (bypass ? bypass_taken : |(counter_direction & start_mask));
  assign direction = (bypass ? result : counter_direction) & start_mask;

  always_comb begin
    if (!hit) begin
      confidence = 2'd0;
    end else if (counter_direction == result) begin
      confidence = confidence_up;
    end else begin
      confidence = confidence_down;
    end
  end

endmodule
