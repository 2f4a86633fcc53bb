module link_receiver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        link_valid,
  output wire        link_ready,
  input  wire [15:0] link_data,
  input  wire        link_pending,

  input  wire [15:0] cycle_count,
  input  wire [9:0]  offset,
  input  wire [16:0] end_offset,
  input  wire [15:0] timeout,

  output wire        head_valid,
  output wire [39:0] head_time,
  output wire [39:0] head_end,
  output wire        head_unresolved,
  output wire        head_doublet,
  output wire [15:0] head_amplitude,
  output wire        head_timed_out,
  output wire        blocking,
  input  wire        release_head,

  output wire        area_valid,
  output wire [31:0] area_data,
  output wire        area_last
);

  reg        ready_q;
  reg [4:0]  position;
  reg        head_held;

  reg        unresolved_q;
  reg        doublet_q;
  reg [39:0] pulse_time;
  reg [15:0] amplitude_q;
  reg [39:0] end_q;
  reg [15:0] age;
  reg        timed_out_q;
  reg        blocking_q;

  // position is the beat index (0 to 20) of the next beat on the link
  wire       transfer    = link_valid & ready_q;
  wire       header_beat = (position < 5'd5);
  wire       head_taken  = transfer & (position == 5'd4);
  wire       head_next   = (head_held & ~release_head) | head_taken;

  reg  [4:0] next_position;

  always @(*) begin
    next_position = position;
    if (transfer) begin
      if (position == 5'd20)
        next_position = 5'd0;
      else
        next_position = position + 5'd1;
    end
  end

  // area beats are taken while the head waits, up to six words and a low half, so
  // that the channel, which holds back five beats of its own, can prepare its next pulse
  wire       word_space;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      position  <= 5'd0;
      head_held <= 1'b0;
    end else begin
      if (next_position < 5'd5)
        ready_q <= ~head_next;
      else if (next_position[0])
        ready_q <= 1'b1;
      else
        ready_q <= word_space;
      position  <= next_position;
      head_held <= head_next;
    end
  end

  // header beats; the offset is applied in place with beat 4
  wire header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    ((transfer & header_beat) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    if (!rst_n) begin
      unresolved_q <= 1'b0;
      doublet_q    <= 1'b0;
      pulse_time   <= 40'd0;
      amplitude_q  <= 16'd0;
    end else if (transfer) begin
      case (position)
        5'd0: begin
          unresolved_q      <= link_data[15];
          doublet_q         <= link_data[14];
          pulse_time[39:32] <= link_data[7:0];
        end
        5'd1: pulse_time[31:16] <= link_data;
        5'd2: pulse_time[15:0]  <= link_data;
        5'd3: amplitude_q       <= link_data;
        5'd4: pulse_time        <= pulse_time - {30'd0, offset};
        default: ;
      endcase
    end
  end

  // window end from the raw time: time + WINDOW - offset
  always @(posedge header_clk) begin
    if (!rst_n)
      end_q <= 40'd0;
    else if (head_taken)
      end_q <= pulse_time + {{23{end_offset[16]}}, end_offset};
  end

  // age since commit, saturating
  always @(posedge clk) begin
    if (!rst_n)
      age <= 16'd0;
    else if (head_taken)
      age <= cycle_count - link_data;
    else if (age != 16'hffff)
      age <= age + 16'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      timed_out_q <= 1'b0;
      blocking_q  <= 1'b0;
    end else begin
      timed_out_q <= (age >= timeout);
      blocking_q  <= ~head_held & (link_pending | (header_beat & (position != 5'd0)));
    end
  end

  // area beats, paired into words, in a queue of six
  reg [15:0] low_half;
  wire [191:0] area_words;
  reg [2:0]  fill_index;
  reg [2:0]  drain_index;
  reg [2:0]  words;
  reg        draining;
  reg [2:0]  drained;
  reg        drain_gap;
  reg        area_valid_q;
  reg [31:0] area_data_q;
  reg        area_last_q;

  wire       area_beat = transfer & ~header_beat;
  wire       word_beat = area_beat & ~position[0];
  wire       drain     = draining & ~drain_gap & (words != 3'd0);
  wire [2:0] next_words = words + {2'd0, word_beat} - {2'd0, drain};

  assign word_space = (next_words != 3'd6);

  // each word of the queue, and the low half, is clocked only when it loads
  wire low_clk;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (area_beat & position[0]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  always @(posedge low_clk) begin
    low_half <= link_data;
  end

  genvar k;

  generate
    for (k = 0; k < 6; k = k + 1) begin : g_word
      reg [31:0] word;
      wire       word_clk;

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_beat & (fill_index == k)),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always @(posedge word_clk) begin
        word <= {link_data, low_half};
      end

      assign area_words[32 * k +: 32] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_index  <= 3'd0;
      drain_index <= 3'd0;
      words       <= 3'd0;
    end else begin
      words <= next_words;
      if (word_beat)
        fill_index <= (fill_index == 3'd5) ? 3'd0 : fill_index + 3'd1;
      if (drain)
        drain_index <= (drain_index == 3'd5) ? 3'd0 : drain_index + 3'd1;
    end
  end

  // drain of the released pulse's eight words, one every other cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      draining  <= 1'b0;
      drained   <= 3'd0;
      drain_gap <= 1'b0;
    end else begin
      drain_gap <= drain;
      if (release_head)
        draining <= 1'b1;
      else if (drain & (drained == 3'd7))
        draining <= 1'b0;
      if (drain)
        drained <= drained + 3'd1;
    end
  end

  // zero between words, so the merge can combine the links with an or
  always @(posedge clk) begin
    if (!rst_n) begin
      area_valid_q <= 1'b0;
      area_last_q  <= 1'b0;
    end else begin
      area_valid_q <= drain;
      area_last_q  <= drain & (drained == 3'd7);
    end
  end

  // the data register is clocked for each word and once after it, to return to zero
  wire data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (drain | area_valid_q | !rst_n),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    if (!rst_n)
      area_data_q <= 32'd0;
    else
      area_data_q <= drain ? area_words[32 * drain_index +: 32] : 32'd0;
  end

  assign link_ready      = ready_q;
  assign head_valid      = head_held;
  assign head_time       = pulse_time;
  assign head_end        = end_q;
  assign head_unresolved = unresolved_q;
  assign head_doublet    = doublet_q;
  assign head_amplitude  = amplitude_q;
  assign head_timed_out  = timed_out_q;
  assign blocking        = blocking_q;
  assign area_valid      = area_valid_q;
  assign area_data       = area_data_q;
  assign area_last       = area_last_q;

endmodule
