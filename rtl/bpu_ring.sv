module bpu_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic [1:0]  mispredict_event,
  input  logic [1:0]  error_events,
  output logic [1:0]  thread_enable,
  output logic        bypass_enable,
  output logic        update_enable,
  output logic [1:0]  threshold,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [6:0]  ring_in_hop,
  input  logic [7:0]  ring_in_reg,
  input  logic [31:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [6:0]  ring_out_hop,
  output logic [7:0]  ring_out_reg,
  output logic [31:0] ring_out_data,
  input  logic        ring_out_ready
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_MISPREDICT0 = 8'h02;
  localparam logic [7:0] ADDRESS_MISPREDICT1 = 8'h03;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h04;
  localparam logic [3:0] CTRL_DEFAULT = 4'hF;
  localparam logic [1:0] THRESHOLD_DEFAULT = 2'd2;

  // configuration word: {clears sent in it, toggles valid, clear toggles, THRESHOLD, CTRL}
  localparam logic [12:0] CONFIG_DEFAULT = {3'd0, 1'b0, 3'd0, THRESHOLD_DEFAULT, CTRL_DEFAULT};

  logic        config_request;
  logic        config_ack;
  logic [12:0] config_word;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [98:0] snapshot_word;

  // packet access

  logic        accept;
  logic        addressed;
  logic        access_write;
  logic        ctrl_write;
  logic        threshold_write;
  logic [2:0]  clear_write;
  logic [31:0] read_data;
  logic [3:0]  ring_ctrl;
  logic [1:0]  ring_threshold;
  logic [2:0]  count_visible;
  logic [2:0][31:0] count_copy;

  assign accept = ring_in_valid && ring_in_ready;
  assign addressed = !ring_in_done && ring_in_hop == 7'd0;
  assign access_write = accept && addressed && ring_in_write;
  assign ctrl_write = access_write && ring_in_reg == ADDRESS_CTRL;
  assign threshold_write = access_write && ring_in_reg == ADDRESS_THRESHOLD;
  assign clear_write[0] = access_write && ring_in_reg == ADDRESS_MISPREDICT0;
  assign clear_write[1] = access_write && ring_in_reg == ADDRESS_MISPREDICT1;
  assign clear_write[2] = access_write && ring_in_reg == ADDRESS_ERRORS;

  always_comb begin
    case (ring_in_reg)
      ADDRESS_CTRL:        read_data = {28'd0, ring_ctrl};
      ADDRESS_THRESHOLD:   read_data = {30'd0, ring_threshold};
      ADDRESS_MISPREDICT0: read_data = count_visible[0] ? count_copy[0] : 32'd0;
      ADDRESS_MISPREDICT1: read_data = count_visible[1] ? count_copy[1] : 32'd0;
      ADDRESS_ERRORS:      read_data = count_visible[2] ? count_copy[2] : 32'd0;
      default:             read_data = 32'd0;
    endcase
  end

  // forwarded packet

  logic        forward_done;
  logic [6:0]  forward_hop;
  logic [31:0] forward_data;
  logic [48:0] forward_packet;

  assign forward_done = ring_in_done || addressed;
  assign forward_hop = forward_done ? ring_in_hop : ring_in_hop - 7'd1;
  assign forward_data = addressed && !ring_in_write ? read_data : ring_in_data;
  assign forward_packet = {ring_in_write, forward_done, forward_hop, ring_in_reg, forward_data};

  // output register and skid entry

  logic        out_free;
  logic        skid_valid;
  logic [48:0] skid_packet;
  logic [48:0] out_packet;
  logic        ring_in_ready_state;

  assign out_free = !ring_out_valid || ring_out_ready;

  // low in every cycle of a ring reset, so that no packet is taken at a reset edge
  assign ring_in_ready = ring_in_ready_state && ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      out_packet <= '0;
      skid_valid <= 1'b0;
      ring_in_ready_state <= 1'b0;
    end else if (out_free) begin
      ring_out_valid <= skid_valid || accept;
      if (skid_valid) begin
        out_packet <= skid_packet;
      end else if (accept) begin
        out_packet <= forward_packet;
      end
      skid_valid <= 1'b0;
      ring_in_ready_state <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      ring_in_ready_state <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!out_free && accept) begin
      skid_packet <= forward_packet;
    end
  end

  assign {ring_out_write, ring_out_done, ring_out_hop, ring_out_reg, ring_out_data} = out_packet;

  // ring registers

  logic [3:0] ring_ctrl_next;
  logic [1:0] ring_threshold_next;

  assign ring_ctrl_next = ctrl_write ? ring_in_data[3:0] : ring_ctrl;
  assign ring_threshold_next = threshold_write ? ring_in_data[1:0] : ring_threshold;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ctrl <= CTRL_DEFAULT;
      ring_threshold <= THRESHOLD_DEFAULT;
    end else begin
      ring_ctrl <= ring_ctrl_next;
      ring_threshold <= ring_threshold_next;
    end
  end

  // snapshot from core

  logic        snapshot_request_sync;
  logic        snapshot_capture;
  logic        copy_clk;
  logic [98:0] snapshot_copy;
  logic [2:0]  echo_copy;

  bpu_sync u_snapshot_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  assign snapshot_capture = snapshot_request_sync != snapshot_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  bpu_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    (snapshot_capture),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    snapshot_copy <= snapshot_word;
  end

  assign count_copy = snapshot_copy[98:3];
  assign echo_copy = snapshot_copy[2:0];

  // clear toggles
  //
  // After a ring reset the toggles that the core holds are unknown. Words carry the valid
  // bit low until the toggles are taken from the second snapshot after the reset; the
  // first one may predate a clear that the core applied just before the reset. A clear
  // accepted before then is sent at once as a direct clear in the next word, which the core
  // applies once, so that it is not held back until the toggles are known.
  //
  // A clear still unsent 4 ring cycles after its accepting edge is dropped with its toggle.
  // Only a core in reset holds the handshake that long, and that reset clears the counters
  // anyway, whereas applying the clear after it would lose the events counted from then on.

  logic [1:0] clear_state;
  logic       clear_adopt;
  logic       clear_known;
  logic [2:0] clear_toggle;
  logic [2:0] clear_toggle_next;
  logic [2:0] clear_unsent;
  logic [2:0][1:0] clear_wait;
  logic [2:0] clear_expired;
  logic [2:0] clear_unsent_now;
  logic [2:0] clear_flight;
  logic [2:0] clear_settle_first;
  logic [2:0] clear_settle_second;
  logic [2:0] clear_flip_out;
  logic [2:0] copy_fresh;
  logic [2:0] copy_valid;
  logic       config_load;

  assign clear_adopt = clear_state == 2'd2;
  assign clear_known = clear_state == 2'd3;
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      clear_expired[i] = clear_unsent[i] && !clear_write[i] && clear_wait[i] == 2'd3;
    end
  end

  assign clear_unsent_now = (clear_unsent & ~clear_expired) | clear_write;

  always_comb begin
    if (clear_adopt) begin
      clear_toggle_next = echo_copy ^ clear_unsent_now;
    end else if (clear_known) begin
      clear_toggle_next = clear_toggle ^ (clear_write & ~clear_unsent) ^ clear_expired;
    end else begin
      clear_toggle_next = clear_toggle;
    end
  end

  assign clear_flip_out = {3{config_load}} & clear_unsent_now;

  // A snapshot is known to follow a toggle flip only if it is captured at least three edges
  // after the load that confirmed the flip. The echo alone can't tell, because a second flip
  // restores it.
  assign copy_fresh = ~(clear_unsent | clear_flight | clear_settle_first | clear_settle_second);
  assign count_visible = {3{clear_known}} & copy_valid & ~(echo_copy ^ clear_toggle);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_state <= 2'd0;
      clear_toggle <= 3'd0;
      clear_unsent <= 3'd0;
      clear_wait <= '0;
      clear_flight <= 3'd0;
      clear_settle_first <= 3'd0;
      clear_settle_second <= 3'd0;
      copy_valid <= 3'd0;
    end else begin
      if (clear_adopt || (!clear_state[1] && snapshot_capture)) begin
        clear_state <= clear_state + 2'd1;
      end
      clear_toggle <= clear_toggle_next;
      clear_unsent <= {3{!config_load}} & clear_unsent_now;
      for (int i = 0; i < 3; i++) begin
        if (clear_write[i]) begin
          clear_wait[i] <= 2'd0;
        end else if (clear_unsent[i] && clear_wait[i] != 2'd3) begin
          clear_wait[i] <= clear_wait[i] + 2'd1;
        end
      end
      clear_flight <= clear_flip_out | (clear_flight & {3{!config_load}});
      clear_settle_first <= clear_flight & {3{config_load}} & ~clear_flip_out;
      clear_settle_second <= clear_settle_first;
      if (snapshot_capture) begin
        copy_valid <= copy_fresh & ~clear_write;
      end else begin
        copy_valid <= copy_valid & ~clear_write;
      end
    end
  end

  // configuration to core

  logic config_ack_sync;

  bpu_sync u_config_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  assign config_load = config_ack_sync == config_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= !config_request;
    end
  end

  // not reset, so that a ring reset never changes the word while the core captures it
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && config_load) begin
      config_word <= {clear_unsent_now, clear_state[1], clear_toggle_next, ring_threshold_next, ring_ctrl_next};
    end
  end

  // configuration from ring
  //
  // After a core reset the ring may replace a word whose acknowledge it saw before the
  // reset, so the core only captures request changes that it sees once the synchronizer
  // holds real samples again.

  logic       config_request_sync;
  logic [2:0] config_arm;
  logic       config_capture;
  logic [12:0] config_copy;

  bpu_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_arm <= 3'd0;
      config_ack <= 1'b0;
    end else begin
      config_arm <= {config_arm[1:0], 1'b1};
      config_ack <= config_request_sync;
    end
  end

  assign config_capture = config_arm[2] && config_request_sync != config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_copy <= CONFIG_DEFAULT;
    end else if (config_capture) begin
      config_copy <= config_word;
    end
  end

  assign thread_enable = config_copy[1:0];
  assign bypass_enable = config_copy[2];
  assign update_enable = config_copy[3];
  assign threshold = config_copy[5:4];

  // core clears
  //
  // The first valid toggles after a core reset are adopted, and only the clears that flip in
  // that word are applied. The word that was pending when the reset ended is acknowledged
  // unseen, so every clear in it was accepted before the counters started from 0.

  logic [2:0] clear_echo;
  logic       clear_adopted;
  logic       config_fresh;
  logic [2:0] clear_apply;

  always_comb begin
    if (!config_copy[9]) begin
      clear_apply = {3{config_fresh}} & config_copy[12:10];
    end else if (clear_adopted) begin
      clear_apply = config_copy[8:6] ^ clear_echo;
    end else begin
      clear_apply = {3{config_fresh}} & config_copy[12:10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_fresh <= 1'b0;
    end else begin
      config_fresh <= config_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_echo <= 3'd0;
      clear_adopted <= 1'b0;
    end else if (config_copy[9]) begin
      clear_echo <= config_copy[8:6];
      clear_adopted <= 1'b1;
    end
  end

  // core counters

  logic             count_enable;
  logic             count_clk;
  logic [2:0][31:0] count;

  assign count_enable = !rst_n || clear_apply != 3'd0 || mispredict_event != 2'd0 || error_events != 2'd0;

  bpu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count[0] <= clear_apply[0] ? 32'd0 : count[0] + {31'd0, mispredict_event[0]};
      count[1] <= clear_apply[1] ? 32'd0 : count[1] + {31'd0, mispredict_event[1]};
      count[2] <= clear_apply[2] ? 32'd0 : count[2] + {30'd0, error_events};
    end
  end

  // snapshot to ring

  logic snapshot_ack_sync;
  logic snapshot_load;
  logic snapshot_clk;

  bpu_sync u_snapshot_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  assign snapshot_load = rst_n && init_done && snapshot_ack_sync == snapshot_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= !snapshot_request;
    end
  end

  bpu_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // not reset, so that a core reset never changes the word while the ring captures it
  always_ff @(posedge snapshot_clk) begin
    snapshot_word <= {count[2], count[1], count[0], clear_echo};
  end

endmodule
