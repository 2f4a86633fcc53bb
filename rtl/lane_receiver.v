module lane_receiver (
  input  wire        lane_clk,
  input  wire        rst_n,
  input  wire        lane_frame,
  input  wire [7:0]  lane_data,
  output reg         pb_write,
  output reg  [8:0]  pb_addr,
  output reg  [15:0] pb_data,
  output reg  [3:0]  commit_gray,
  output reg  [3:0]  crc_drop_gray,
  output reg  [3:0]  full_drop_gray,
  input  wire [3:0]  release_gray,
  input  wire        core_hold,
  input  wire        core_ack,
  output reg         lane_hold,
  output reg         lane_ack
);

  // ddr capture, one flop per input and edge, straight from the pins
  reg [7:0] rise_data;
  reg       rise_frame;
  reg [7:0] fall_data;
  reg       fall_frame;

  always @(posedge lane_clk) begin
    rise_data  <= lane_data;
    rise_frame <= lane_frame;
  end

  always @(negedge lane_clk) begin
    fall_data  <= lane_data;
    fall_frame <= lane_frame;
  end

  // word assembly
  reg [15:0] word;
  reg        word_framed;

  always @(posedge lane_clk) begin
    word <= {rise_data, fall_data};
  end

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      word_framed <= 1'b0;
    end else begin
      word_framed <= rise_frame & fall_frame;
    end
  end

  // crossing inputs
  wire [3:0] release_ptr;
  wire       core_hold_sync;
  wire       core_ack_sync;

  gray_pointer_sync #(
    .WIDTH (4)
  ) u_release_sync (
    .clk        (lane_clk),
    .gray_in    (release_gray),
    .binary_out (release_ptr)
  );

  sync_cell u_core_hold_sync (
    .clk (lane_clk),
    .d   (core_hold),
    .q   (core_hold_sync)
  );

  sync_cell u_core_ack_sync (
    .clk (lane_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // reset handshakes
  reg core_hold_seen;

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_hold <= 1'b1;
    end else if (core_ack_sync) begin
      lane_hold <= 1'b0;
    end
  end

  // the pointers and counters are cleared one cycle before the core side sees the acknowledge
  always @(posedge lane_clk) begin
    core_hold_seen <= core_hold_sync;
    lane_ack       <= core_hold_seen;
  end

  wire ready = rst_n & ~lane_hold & ~core_ack_sync & ~core_hold_sync & ~lane_ack;

  // crc-16/ccitt-false, one word per cycle, most significant bit first
  function [15:0] crc_step;
    input [15:0] crc;
    input [15:0] data;
    integer bit_index;
    reg feedback;
    begin
      crc_step = crc;
      for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = crc_step[15] ^ data[bit_index];
        crc_step = {crc_step[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
  endfunction

  // record framing
  reg        idle_seen;
  reg        in_record;
  reg        keep;
  reg  [5:0] word_index;
  reg  [2:0] slot;
  reg [15:0] crc;
  reg  [3:0] write_ptr;
  reg  [3:0] commit_ptr;
  reg  [3:0] crc_drops;
  reg  [3:0] full_drops;

  wire [3:0]  used_slots = write_ptr - release_ptr;
  wire        slot_free = ~used_slots[3];
  wire        record_start = ready & idle_seen & ~in_record & word_framed;
  wire        record_word = ready & in_record & word_framed;
  wire        framing_error = ready & in_record & ~word_framed;
  wire        record_end = record_word & (word_index == 6'd63);
  wire [15:0] crc_next = crc_step(record_start ? 16'hffff : crc, word);
  wire        crc_pass = (crc_next == 16'd0);
  wire        commit = record_end & keep & crc_pass;
  wire        crc_drop = (record_end & keep & ~crc_pass) | (framing_error & keep);
  wire        full_drop = record_start & ~slot_free;

  // the reserved words and the crc are not written, since the core side never reads them
  wire        stored_word = word_index < 6'd52;

  always @(posedge lane_clk) begin
    if (!ready) begin
      idle_seen <= 1'b0;
    end else if (!word_framed) begin
      idle_seen <= 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (!ready) begin
      in_record <= 1'b0;
    end else if (record_start) begin
      in_record <= 1'b1;
    end else if (framing_error || record_end) begin
      in_record <= 1'b0;
    end
  end

  always @(posedge lane_clk) begin
    if (record_start) begin
      keep       <= slot_free;
      slot       <= write_ptr[2:0];
      word_index <= 6'd1;
    end else if (record_word) begin
      word_index <= word_index + 6'd1;
    end
  end

  always @(posedge lane_clk) begin
    if (record_start || record_word) begin
      crc <= crc_next;
    end
  end

  // slot write through port a
  always @(posedge lane_clk) begin
    if (!ready) begin
      pb_write <= 1'b0;
    end else begin
      pb_write <= (record_start & slot_free) | (record_word & keep & stored_word);
    end
  end

  always @(posedge lane_clk) begin
    if (record_start) begin
      pb_addr <= {write_ptr[2:0], 6'd0};
    end else begin
      pb_addr <= {slot, word_index};
    end
    pb_data <= word;
  end

  // commit and drop counts; a core reset empties the buffer here
  always @(posedge lane_clk) begin
    if (core_hold_sync) begin
      write_ptr <= 4'd0;
    end else if (commit) begin
      write_ptr <= write_ptr + 4'd1;
    end
  end

  always @(posedge lane_clk) begin
    if (core_hold_sync) begin
      crc_drops  <= 4'd0;
      full_drops <= 4'd0;
    end else begin
      if (crc_drop) begin
        crc_drops <= crc_drops + 4'd1;
      end
      if (full_drop) begin
        full_drops <= full_drops + 4'd1;
      end
    end
  end

  // the commit is published one cycle after the last word reaches the buffer
  always @(posedge lane_clk) begin
    if (core_hold_sync) begin
      commit_ptr     <= 4'd0;
      commit_gray    <= 4'd0;
      crc_drop_gray  <= 4'd0;
      full_drop_gray <= 4'd0;
    end else begin
      commit_ptr     <= write_ptr;
      commit_gray    <= commit_ptr ^ (commit_ptr >> 1);
      crc_drop_gray  <= crc_drops ^ (crc_drops >> 1);
      full_drop_gray <= full_drops ^ (full_drops >> 1);
    end
  end

endmodule
