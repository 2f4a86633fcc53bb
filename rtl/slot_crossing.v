module slot_crossing (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] commit_gray,
  input  wire [3:0] crc_drop_gray,
  input  wire [3:0] full_drop_gray,
  input  wire       lane_hold,
  input  wire       lane_ack,
  output reg  [3:0] release_gray,
  output reg        core_hold,
  output reg        core_ack,
  output reg  [3:0] commit_ptr,
  input  wire [3:0] release_ptr,
  output reg        flush_req,
  input  wire       flush_ack,
  output reg  [3:0] records_added,
  output reg  [3:0] crc_drops_added,
  output reg  [3:0] full_drops_added
);

  // synchronizers from the lane side
  wire [3:0] commit_sync;
  wire [3:0] crc_drop_sync;
  wire [3:0] full_drop_sync;
  wire       lane_hold_sync;
  wire       lane_ack_sync;

  gray_pointer_sync #(
    .WIDTH (4)
  ) u_commit_sync (
    .clk        (clk),
    .gray_in    (commit_gray),
    .binary_out (commit_sync)
  );

  gray_pointer_sync #(
    .WIDTH (4)
  ) u_crc_drop_sync (
    .clk        (clk),
    .gray_in    (crc_drop_gray),
    .binary_out (crc_drop_sync)
  );

  gray_pointer_sync #(
    .WIDTH (4)
  ) u_full_drop_sync (
    .clk        (clk),
    .gray_in    (full_drop_gray),
    .binary_out (full_drop_sync)
  );

  sync_cell u_lane_hold_sync (
    .clk (clk),
    .d   (lane_hold),
    .q   (lane_hold_sync)
  );

  sync_cell u_lane_ack_sync (
    .clk (clk),
    .d   (lane_ack),
    .q   (lane_ack_sync)
  );

  // core reset handshake: hold until the lane side has emptied the buffer
  wire [3:0] release_sent;

  assign release_sent[3] = release_gray[3];
  assign release_sent[2] = release_sent[3] ^ release_gray[2];
  assign release_sent[1] = release_sent[2] ^ release_gray[1];
  assign release_sent[0] = release_sent[1] ^ release_gray[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      core_hold <= 1'b1;
    end else if (lane_ack_sync && release_gray == 4'd0) begin
      core_hold <= 1'b0;
    end
  end

  wire active = rst_n & ~core_hold & ~lane_ack_sync;

  // the released pointer moves one step a cycle, so only one gray bit changes at a time
  always @(posedge clk) begin
    if (core_hold) begin
      if (lane_ack_sync) begin
        release_gray <= 4'd0;
      end
    end else if (release_sent != release_ptr) begin
      release_gray <= (release_sent + 4'd1) ^ ((release_sent + 4'd1) >> 1);
    end
  end

  // committed records as the processor sees them
  always @(posedge clk) begin
    if (active) begin
      commit_ptr <= commit_sync;
    end else begin
      commit_ptr <= 4'd0;
    end
  end

  // counter steps, last-seen values tracked while held
  reg [3:0] crc_drop_seen;
  reg [3:0] full_drop_seen;

  always @(posedge clk) begin
    crc_drop_seen  <= crc_drop_sync;
    full_drop_seen <= full_drop_sync;
  end

  always @(posedge clk) begin
    if (active) begin
      records_added    <= commit_sync - commit_ptr;
      crc_drops_added  <= crc_drop_sync - crc_drop_seen;
      full_drops_added <= full_drop_sync - full_drop_seen;
    end else begin
      records_added    <= 4'd0;
      crc_drops_added  <= 4'd0;
      full_drops_added <= 4'd0;
    end
  end

  // lane reset handshake: flush the processor, then acknowledge
  always @(posedge clk) begin
    flush_req <= lane_hold_sync;
  end

  always @(posedge clk) begin
    core_ack <= lane_hold_sync & flush_req & (flush_ack | core_hold);
  end

endmodule
