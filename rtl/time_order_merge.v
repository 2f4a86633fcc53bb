module time_order_merge (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   head_valid,
  input  wire [159:0] head_time,
  input  wire [159:0] head_end,
  input  wire [3:0]   head_unresolved,
  input  wire [3:0]   head_doublet,
  input  wire [63:0]  head_amplitude,
  input  wire [3:0]   head_timed_out,
  input  wire [3:0]   blocking,
  output wire [3:0]   release_head,

  input  wire [3:0]   area_valid,
  input  wire [127:0] area_data,
  input  wire [3:0]   area_last,

  input  wire         room,
  input  wire         emitter_idle,
  input  wire         pulse_done,
  output wire         in_flight,
  output wire         holding,

  output wire         pulse_valid,
  output wire [1:0]   pulse_beam,
  output wire [39:0]  pulse_time,
  output wire [39:0]  pulse_end,
  output wire         pulse_unresolved,
  output wire         pulse_doublet,
  output wire [15:0]  pulse_amplitude,

  output wire         word_valid,
  output wire [31:0]  word_data,
  output wire         word_last
);

  wire [39:0] time0 = head_time[39:0];
  wire [39:0] time1 = head_time[79:40];
  wire [39:0] time2 = head_time[119:80];
  wire [39:0] time3 = head_time[159:120];

  // pairwise order of the heads; bit ij is set when head j is strictly earlier than head i
  wire [39:0] difference01 = time1 - time0;
  wire [39:0] difference02 = time2 - time0;
  wire [39:0] difference03 = time3 - time0;
  wire [39:0] difference12 = time2 - time1;
  wire [39:0] difference13 = time3 - time1;
  wire [39:0] difference23 = time3 - time2;

  reg       before01;
  reg       before02;
  reg       before03;
  reg       before12;
  reg       before13;
  reg       before23;
  reg [3:0] compared_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      before01       <= 1'b0;
      before02       <= 1'b0;
      before03       <= 1'b0;
      before12       <= 1'b0;
      before13       <= 1'b0;
      before23       <= 1'b0;
      compared_valid <= 4'd0;
    end else begin
      before01       <= difference01[39];
      before02       <= difference02[39];
      before03       <= difference03[39];
      before12       <= difference12[39];
      before13       <= difference13[39];
      before23       <= difference23[39];
      compared_valid <= head_valid;
    end
  end

  // earliest head, the lower beam on a tie
  wire [3:0] valid = compared_valid;
  wire [3:0] earliest;

  assign earliest[0] = valid[0] & (~valid[1] | ~before01) & (~valid[2] | ~before02) & (~valid[3] | ~before03);
  assign earliest[1] = valid[1] & (~valid[0] |  before01) & (~valid[2] | ~before12) & (~valid[3] | ~before13);
  assign earliest[2] = valid[2] & (~valid[0] |  before02) & (~valid[1] |  before12) & (~valid[3] | ~before23);
  assign earliest[3] = valid[3] & (~valid[0] |  before03) & (~valid[1] |  before13) & (~valid[2] |  before23);

  // heads more than 2^39 apart have no order, so the lowest valid beam then goes
  // first and the merge never stalls on them
  wire [3:0] candidate = (earliest != 4'd0) ? earliest : valid;
  reg  [3:0] winner;

  always @(*) begin
    if (candidate[0])
      winner = 4'b0001;
    else if (candidate[1])
      winner = 4'b0010;
    else if (candidate[2])
      winner = 4'b0100;
    else
      winner = {candidate[3], 3'b000};
  end

  // chosen head, registered, then copied, so that neither the order logic nor the
  // release decision drives the 96 header bits; a release needs the set of heads
  // unchanged through all three stages and a copy taken after the last release
  reg [3:0]  winner_q;
  reg [3:0]  chosen_valid;
  reg [3:0]  copied_valid;
  reg        copy_fresh;
  reg        in_flight_q;
  reg        pulse_valid_q;
  reg [1:0]  beam_q;
  reg [39:0] time_q;
  reg [39:0] end_q;
  reg        unresolved_q;
  reg        doublet_q;
  reg [15:0] amplitude_q;

  wire [1:0] chosen_beam = {winner_q[3] | winner_q[2], winner_q[3] | winner_q[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      winner_q     <= 4'd0;
      chosen_valid <= 4'd0;
    end else begin
      winner_q     <= winner;
      chosen_valid <= compared_valid;
    end
  end

  // release rule
  // one pulse is in flight at a time; the next release waits until the emitter has
  // taken the last area word, so the FIFO room seen here is exact
  wire all_held    = &copied_valid;
  wire stable      = (head_valid == compared_valid) & (compared_valid == chosen_valid) & (chosen_valid == copied_valid);
  wire timed_out   = |(winner_q & head_timed_out);
  wire waiting     = |blocking;
  wire release_now = ~in_flight_q & copy_fresh & stable & (|copied_valid) & room & emitter_idle & (all_held | (timed_out & ~waiting));
  wire hold        = release_now | in_flight_q;

  // a head is due when all four links hold one or one has timed out; a due head is
  // held back while a link without a complete head has records pending, while the
  // output FIFO has no room, or while the emitter is busy, and the resolver counts
  // no idle time meanwhile
  wire due = (&head_valid) | (|(head_valid & head_timed_out));
  reg  holding_q;

  always @(posedge clk) begin
    if (!rst_n)
      holding_q <= 1'b0;
    else
      holding_q <= due & (waiting | ~room | ~emitter_idle);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q   <= 1'b0;
      copy_fresh    <= 1'b0;
      pulse_valid_q <= 1'b0;
    end else begin
      copy_fresh    <= ~hold;
      pulse_valid_q <= release_now;
      if (release_now)
        in_flight_q <= 1'b1;
      else if (pulse_done)
        in_flight_q <= 1'b0;
    end
  end

  // copy of the chosen head, held from the release on
  always @(posedge clk) begin
    if (!rst_n) begin
      copied_valid <= 4'd0;
      beam_q       <= 2'd0;
      time_q       <= 40'd0;
      end_q        <= 40'd0;
      unresolved_q <= 1'b0;
      doublet_q    <= 1'b0;
      amplitude_q  <= 16'd0;
    end else if (~hold) begin
      copied_valid <= chosen_valid;
      beam_q       <= chosen_beam;
      time_q       <= head_time[chosen_beam * 40 +: 40];
      end_q        <= head_end[chosen_beam * 40 +: 40];
      unresolved_q <= head_unresolved[chosen_beam];
      doublet_q    <= head_doublet[chosen_beam];
      amplitude_q  <= head_amplitude[chosen_beam * 16 +: 16];
    end
  end

  // area words; only the released link drains, and the others send zero
  reg        word_valid_q;
  reg [31:0] word_data_q;
  reg        word_last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_data_q  <= 32'd0;
      word_last_q  <= 1'b0;
    end else begin
      word_valid_q <= |area_valid;
      word_data_q  <= area_data[31:0] | area_data[63:32] | area_data[95:64] | area_data[127:96];
      word_last_q  <= |area_last;
    end
  end

  assign release_head     = release_now ? winner_q : 4'd0;
  assign in_flight        = in_flight_q;
  assign holding          = holding_q;
  assign pulse_valid      = pulse_valid_q;
  assign pulse_beam       = beam_q;
  assign pulse_time       = time_q;
  assign pulse_end        = end_q;
  assign pulse_unresolved = unresolved_q;
  assign pulse_doublet    = doublet_q;
  assign pulse_amplitude  = amplitude_q;
  assign word_valid       = word_valid_q;
  assign word_data        = word_data_q;
  assign word_last        = word_last_q;

endmodule
