module bpu_history #(
  parameter int CHECKPOINTS = 48
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       fetch_restart,
  input  logic       redirect_request,
  input  logic [5:0] redirect_tag,
  input  logic [1:0] redirect_bits,
  input  logic       retire_request,
  input  logic [5:0] retire_tag,
  input  logic [1:0] retire_bits,
  input  logic       allocate,
  input  logic [1:0] allocate_bits,

  output logic       redirect_hit,
  output logic       redirect_error,
  output logic       retire_error,
  output logic       retire_redirected,
  output logic       available,
  output logic [5:0] allocate_tag,
  output logic [5:0] speculative_fold,
  output logic [5:0] committed_fold
);

  localparam logic [5:0] LAST = 6'(CHECKPOINTS - 1);

  logic [63:0]            speculative;
  logic [63:0]            committed;
  logic [5:0]             oldest;
  logic [5:0]             allocation;
  logic [5:0]             count;
  logic                   reserved;
  logic [CHECKPOINTS-1:0] redirected;

  logic [CHECKPOINTS-1:0]       entry_write;
  logic [CHECKPOINTS-1:0][61:0] entry_selected;
  logic [61:0]                  restored;

  logic [5:0]  redirect_distance;
  logic [5:0]  retire_distance;
  logic        redirect_apply;
  logic [5:0]  count_after_redirect;
  logic        retire_free;
  logic        retire_allocated;
  logic        retire_flag;
  logic [63:0] committed_next;

  function automatic logic [5:0] distance(logic [5:0] from, logic [5:0] to);
    distance = (to >= from) ? to - from : to - from + 6'(CHECKPOINTS);
  endfunction

  function automatic logic [5:0] advance(logic [5:0] pointer);
    advance = (pointer == LAST) ? 6'd0 : pointer + 6'd1;
  endfunction

  function automatic logic [5:0] fold(logic [63:0] history);
    fold = '0;
    for (int chunk = 0; chunk < 11; chunk++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (6 * chunk + bit_index < 64) begin
          fold[bit_index] = fold[bit_index] ^ history[6 * chunk + bit_index];
        end
      end
    end
  endfunction

  // redirect check
  assign redirect_distance = distance(oldest, redirect_tag);
  assign redirect_hit = (redirect_tag <= LAST) && (redirect_distance < count);
  assign redirect_apply = redirect_request && !fetch_restart && redirect_hit;
  assign redirect_error = redirect_request && !fetch_restart && !redirect_hit;

  // retire after the redirect
  assign count_after_redirect = redirect_apply ? redirect_distance + 6'd1 : count;
  assign retire_free = retire_request && (count_after_redirect != 6'd0);
  assign retire_error = retire_request && ((count_after_redirect == 6'd0) || (retire_tag != oldest));

  // redirected flag of the retiring block
  assign retire_distance = distance(oldest, retire_tag);

  always_comb begin
    retire_flag = 1'b0;
    for (int entry = 0; entry < CHECKPOINTS; entry++) begin
      if (retire_tag == 6'(entry)) begin
        retire_flag = redirected[entry];
      end
    end
    if (redirect_apply && (retire_tag == redirect_tag)) begin
      retire_flag = 1'b1;
    end
  end

  always_comb begin
    if (retire_tag > LAST) begin
      retire_allocated = 1'b0;
    end else if (redirect_apply) begin
      retire_allocated = retire_distance <= redirect_distance;
    end else begin
      retire_allocated = retire_distance < count;
    end
  end

  assign retire_redirected = retire_allocated && retire_flag;

  // checkpoint entries
  // a restore shifts out the two top bits of a saved history, so an entry keeps only the low 62
  for (genvar entry = 0; entry < CHECKPOINTS; entry++) begin : gen_entry
    logic        gated_clk;
    logic [61:0] history;

    assign entry_write[entry] = allocate && (allocation == 6'(entry));

    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      history <= speculative[61:0];
    end

    assign entry_selected[entry] = (redirect_tag == 6'(entry)) ? history : '0;
  end

  // restore select
  always_comb begin
    restored = '0;
    for (int entry = 0; entry < CHECKPOINTS; entry++) begin
      restored = restored | entry_selected[entry];
    end
  end

  // histories
  assign committed_next = retire_request ? {committed[61:0], retire_bits} : committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculative <= '0;
    end else if (fetch_restart) begin
      speculative <= committed_next;
    end else if (redirect_apply) begin
      speculative <= {restored, redirect_bits};
    end else if (allocate) begin
      speculative <= {speculative[61:0], allocate_bits};
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      allocation <= '0;
      count <= '0;
      reserved <= 1'b0;
    end else if (fetch_restart) begin
      oldest <= allocation;
      count <= '0;
      reserved <= 1'b1;
    end else if (redirect_apply) begin
      oldest <= retire_free ? advance(oldest) : oldest;
      allocation <= advance(redirect_tag);
      count <= count_after_redirect - 6'(retire_free);
      reserved <= 1'b1;
    end else begin
      oldest <= retire_free ? advance(oldest) : oldest;
      allocation <= allocate ? advance(allocation) : allocation;
      count <= count - 6'(retire_free) + 6'(allocate);
      reserved <= reserved && !allocate;
    end
  end

  // redirected flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirected <= '0;
    end else begin
      for (int entry = 0; entry < CHECKPOINTS; entry++) begin
        if (entry_write[entry]) begin
          redirected[entry] <= 1'b0;
        end else if (redirect_apply && (redirect_tag == 6'(entry))) begin
          redirected[entry] <= 1'b1;
        end
      end
    end
  end

  // lookup side
  assign available = reserved ? (count < 6'(CHECKPOINTS)) : (count < LAST);
  assign allocate_tag = allocation;
  assign speculative_fold = fold(speculative);
  assign committed_fold = fold(committed);

endmodule
