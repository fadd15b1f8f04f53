// Compiled beside the bench for the low-power revision's runs. Each register file's clock pin must rise at an edge
// exactly when its enable (or scan_en) was high before that edge, and each L2 must select a pattern-table bank
// that was clocked at the edge before.
module table_clock_probe (
  input logic clk,
  input logic scan_en,
  input logic read_enable,
  input logic write_enable,
  input logic rclk,
  input logic wclk
);
  logic read_expected = 1'bx;
  logic write_expected = 1'bx;
  bit read_seen;
  bit write_seen;
  int reads;
  int writes;
  int missing;
  int extra;

  always @(posedge clk) begin
    read_expected <= read_enable | scan_en;
    write_expected <= write_enable | scan_en;
  end
  always @(posedge rclk) read_seen = 1'b1;
  always @(posedge wclk) write_seen = 1'b1;

  always @(negedge clk) begin
    if (read_expected === 1'b1) begin
      reads++;
      if (!read_seen) begin missing++; if (missing <= 3) $display("PROBE %m missing read at %0t", $time); end
    end else if (read_expected === 1'b0 && read_seen) begin
      extra++;
      if (extra <= 3) $display("PROBE %m extra read at %0t", $time);
    end
    if (write_expected === 1'b1) begin
      writes++;
      if (!write_seen) begin missing++; if (missing <= 3) $display("PROBE %m missing write at %0t", $time); end
    end else if (write_expected === 1'b0 && write_seen) begin
      extra++;
      if (extra <= 3) $display("PROBE %m extra write at %0t", $time);
    end
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  final $display("PROBE %m reads %0d writes %0d missing %0d extra %0d", reads, writes, missing, extra);
endmodule

bind bpu_sram table_clock_probe u_clock_probe (
  .clk          (clk),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .rclk         (u_macro.rclk),
  .wclk         (u_macro.wclk)
);

module table_select_probe (
  input logic       clk,
  input logic       lookup_valid,
  input logic [4:0] pht_select,
  input logic [7:0] pht_rclk
);
  bit [7:0] seen;
  int used;
  int unclocked;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    always @(posedge pht_rclk[bank]) seen[bank] = 1'b1;
  end

  always @(negedge clk) begin
    if (lookup_valid === 1'b1) begin
      used++;
      if ($isunknown(pht_select) || !seen[pht_select[4:2]]) begin
        unclocked++;
        if (unclocked <= 3) $display("PROBE %m unclocked bank %0d at %0t", pht_select[4:2], $time);
      end
    end
    seen = '0;
  end

  final $display("PROBE %m lookups %0d unclocked %0d", used, unclocked);
endmodule

bind bpu_lookup table_select_probe u_select_probe (
  .clk          (clk),
  .lookup_valid (lookup_valid),
  .pht_select   (pht_select),
  .pht_rclk     ({gen_pht[7].u_bank.u_macro.rclk, gen_pht[6].u_bank.u_macro.rclk, gen_pht[5].u_bank.u_macro.rclk,
                  gen_pht[4].u_bank.u_macro.rclk, gen_pht[3].u_bank.u_macro.rclk, gen_pht[2].u_bank.u_macro.rclk,
                  gen_pht[1].u_bank.u_macro.rclk, gen_pht[0].u_bank.u_macro.rclk})
);
