module bpu_sram #(
  parameter bit GATE_CLOCKS = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // clock gates beside the macro
  if (GATE_CLOCKS) begin : gen_gates
    bpu_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    bpu_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (GATE_CLOCKS ? read_clk : clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (GATE_CLOCKS ? write_clk : clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
