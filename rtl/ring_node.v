module ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame,
  output wire        reg_req,
  output wire        reg_write,
  output wire [15:0] reg_addr,
  output wire [31:0] reg_wdata,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata
);

  // a bit leaves DELAY_STAGES + 1 ring_clk cycles after it arrives
  localparam DELAY_STAGES = 15;

  // ring side state
  reg  [5:0]              in_count;
  reg  [52:0]             in_shift;
  reg  [3:0]              frame_hop;
  reg  [DELAY_STAGES-1:0] delay_data;
  reg  [DELAY_STAGES-1:0] delay_frame;
  reg  [5:0]              out_count;
  reg                     out_data;
  reg                     out_frame;
  reg  [31:0]             read_shift;
  reg                     read_substitute;
  reg                     request_toggle;
  reg                     held_write;
  reg  [15:0]             held_addr;
  reg  [31:0]             held_wdata;
  reg                     tracking;
  reg                     tracking_write;
  reg                     ready_held;
  reg                     ring_hold;
  reg                     ring_ack;

  // core side state
  reg                     core_hold;
  reg                     core_ack;
  reg                     request_seen;
  reg                     ack_toggle;
  reg                     in_progress;
  reg                     request_pulse;
  reg                     request_write;
  reg  [15:0]             request_addr;
  reg  [31:0]             request_wdata;
  reg  [31:0]             read_data;

  // synchronizers into the ring domain
  wire ack_toggle_sync;
  wire core_hold_sync;
  wire core_ack_sync;

  sync_cell u_sync_ack_toggle (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_toggle_sync)
  );

  sync_cell u_sync_core_hold (
    .clk (ring_clk),
    .d   (core_hold),
    .q   (core_hold_sync)
  );

  sync_cell u_sync_core_ack (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // synchronizers into the core domain
  wire request_toggle_sync;
  wire ring_hold_sync;
  wire ring_ack_sync;

  sync_cell u_sync_request_toggle (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  sync_cell u_sync_ring_hold (
    .clk (core_clk),
    .d   (ring_hold),
    .q   (ring_hold_sync)
  );

  sync_cell u_sync_ring_ack (
    .clk (core_clk),
    .d   (ring_ack),
    .q   (ring_ack_sync)
  );

  // input framing
  // the input side has no reset, because the reset pipeline holds a node in reset for a few
  // cycles after the host may already send its next frame
  always @(posedge ring_clk) begin
    if (!ring_in_frame) begin
      in_count <= 6'd0;
    end else if (in_count != 6'd63) begin
      in_count <= in_count + 6'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (in_count == 6'd4) begin
      frame_hop <= in_shift[3:0];
    end
  end

  // request launch
  wire busy       = request_toggle ^ ack_toggle_sync;
  wire ring_ready = ~ring_hold & ~ring_ack & ~core_hold_sync & ~core_ack_sync;

  // only a frame that is being forwarded may start a request
  wire read_launch = (in_count == 6'd21) & (in_shift[20:17] == 4'd0) & ~in_shift[16] & out_frame & ring_ready & ~busy;
  wire write_launch = (in_count == 6'd53) & (in_shift[52:49] == 4'd0) & in_shift[48] & out_frame & ring_ready & ~busy;
  wire launch = read_launch | write_launch;

  // frame shift register and held request
  wire shift_in = ring_in_frame && in_count < 6'd53;
  wire frame_clk;

  clock_gate u_frame_gate (
    .clk       (ring_clk),
    .enable    (shift_in || launch),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (shift_in) begin
      in_shift <= {in_shift[51:0], ring_in_data};
    end
  end

  // the toggle is cleared only once the core side has taken part in a reset handshake
  always @(posedge ring_clk) begin
    if (ring_ack || core_ack_sync) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always @(posedge frame_clk) begin
    if (read_launch) begin
      held_write <= 1'b0;
      held_addr  <= in_shift[15:0];
    end else if (write_launch) begin
      held_write <= 1'b1;
      held_addr  <= in_shift[47:32];
      held_wdata <= in_shift[31:0];
    end
  end

  // output pipeline
  wire tail_data  = delay_data[DELAY_STAGES-1];
  wire tail_frame = delay_frame[DELAY_STAGES-1];

  always @(posedge ring_clk) begin
    delay_data <= {delay_data[DELAY_STAGES-2:0], ring_in_data};
  end

  always @(posedge ring_clk) begin
    delay_frame <= {delay_frame[DELAY_STAGES-2:0], ring_in_frame};
  end

  always @(posedge ring_clk) begin
    if (!tail_frame) begin
      out_count <= 6'd0;
    end else if (out_count != 6'd63) begin
      out_count <= out_count + 6'd1;
    end
  end

  // a frame leaves whole or not at all, and only if its first bit reaches the tail out of reset
  wire forward = tail_frame & (out_frame | (out_count == 6'd0));

  // outcome of this frame's request
  wire request_done  = tracking & ~busy & ready_held & ring_ready;
  wire read_decide   = tail_frame & (out_count == 6'd20);
  wire write_decide  = tail_frame & (out_count == 6'd53);
  wire read_success  = read_decide & request_done & ~tracking_write;
  wire write_success = write_decide & request_done & tracking_write;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tracking <= 1'b0;
    end else if (launch) begin
      tracking <= 1'b1;
    end else if (read_decide || write_decide || !tail_frame) begin
      tracking <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (launch) begin
      tracking_write <= write_launch;
    end
  end

  always @(posedge ring_clk) begin
    if (launch) begin
      ready_held <= 1'b1;
    end else begin
      ready_held <= ready_held & ring_ready;
    end
  end

  // read_data is held by the core side from the acknowledge until the next request
  always @(posedge ring_clk) begin
    if (read_decide) begin
      read_shift <= read_data;
    end else begin
      read_shift <= {read_shift[30:0], 1'b0};
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_substitute <= 1'b0;
    end else if (read_decide) begin
      read_substitute <= read_success;
    end else if (!tail_frame) begin
      read_substitute <= 1'b0;
    end
  end

  wire [3:0] next_hop = frame_hop - 4'd1;

  reg next_bit;

  always @(*) begin
    next_bit = tail_data;
    if (out_count < 6'd4) begin
      next_bit = next_hop[3 - out_count[1:0]];
    end else if (out_count >= 6'd21 && out_count < 6'd53 && read_substitute) begin
      next_bit = read_shift[31];
    end else if (out_count == 6'd53) begin
      next_bit = tail_data | read_substitute | write_success;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data  <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= forward & next_bit;
      out_frame <= forward;
    end
  end

  assign ring_out_data  = out_data;
  assign ring_out_frame = out_frame;

  // crossing reset, ring side
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_hold <= 1'b1;
    end else if (core_ack_sync) begin
      ring_hold <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_ack <= core_hold_sync;
  end

  // crossing reset, core side
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else if (ring_ack_sync) begin
      core_hold <= 1'b0;
    end
  end

  // a request already taken completes before a ring reset is acknowledged
  always @(posedge core_clk) begin
    if (!ring_hold_sync) begin
      core_ack <= 1'b0;
    end else if (!in_progress) begin
      core_ack <= 1'b1;
    end
  end

  wire core_ready = core_rst_n & ~core_hold & ~core_ack & ~ring_hold_sync & ~ring_ack_sync;
  wire take = core_ready & ~in_progress & (request_toggle_sync ^ request_seen);

  // both toggles hold through a reset until the other side has acknowledged it
  always @(posedge core_clk) begin
    if (ring_ack_sync || core_ack) begin
      request_seen <= 1'b0;
    end else if (take) begin
      request_seen <= request_toggle_sync;
    end
  end

  always @(posedge core_clk) begin
    if (ring_ack_sync || core_ack) begin
      ack_toggle <= 1'b0;
    end else if (core_rst_n && in_progress && reg_ack) begin
      ack_toggle <= request_seen;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_progress <= 1'b0;
    end else if (take) begin
      in_progress <= 1'b1;
    end else if (reg_ack) begin
      in_progress <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_pulse <= 1'b0;
    end else begin
      request_pulse <= take;
    end
  end

  // request and reply registers
  // the gate opens on a pending toggle or a request in progress, which covers take and reply,
  // so that core_rst_n, late at the pin, stays out of the enable
  wire reply = core_rst_n & in_progress & reg_ack;
  wire access_clk;

  clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (in_progress || (request_toggle_sync != request_seen)),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  // held ring data, stable from launch until the acknowledge returns
  always @(posedge access_clk) begin
    if (take) begin
      request_write <= held_write;
      request_addr  <= held_addr;
      request_wdata <= held_wdata;
    end
  end

  always @(posedge access_clk) begin
    if (reply) begin
      read_data <= reg_rdata;
    end
  end

  assign reg_req   = request_pulse;
  assign reg_write = request_write;
  assign reg_addr  = request_addr;
  assign reg_wdata = request_wdata;

endmodule
