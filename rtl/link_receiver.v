module link_receiver (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        link_valid,
  output wire        link_ready,
  input  wire        link_first,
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

  localparam HEADER  = 2'd0;
  localparam CORRECT = 2'd1;
  localparam HELD    = 2'd2;
  localparam STREAM  = 2'd3;

  reg [1:0]  state;
  reg [1:0]  next_state;
  reg        ready_q;
  reg [2:0]  beat_count;
  reg [3:0]  area_count;

  reg        unresolved_q;
  reg        doublet_q;
  reg [39:0] pulse_time;
  reg [15:0] amplitude_q;
  reg [39:0] end_q;
  reg        head_valid_q;
  reg [15:0] age;
  reg        timed_out_q;
  reg        blocking_q;

  reg [15:0] low_half;
  reg        area_valid_q;
  reg [31:0] area_data_q;
  reg        area_last_q;

  wire       transfer = link_valid & ready_q;
  wire [2:0] position = link_first ? 3'd0 : beat_count;

  // state sequence
  always @(*) begin
    next_state = state;
    case (state)
      HEADER:  if (transfer && position == 3'd4) next_state = CORRECT;
      CORRECT: next_state = HELD;
      HELD:    if (release_head) next_state = STREAM;
      STREAM:  if (transfer && area_count == 4'd15) next_state = HEADER;
      default: next_state = HEADER;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state   <= HEADER;
      ready_q <= 1'b0;
    end else begin
      state   <= next_state;
      ready_q <= (next_state == HEADER) | (next_state == STREAM);
    end
  end

  // header beats
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (state == HEADER && transfer) begin
      if (position == 3'd4)
        beat_count <= 3'd0;
      else
        beat_count <= position + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      unresolved_q <= 1'b0;
      doublet_q    <= 1'b0;
      pulse_time   <= 40'd0;
      amplitude_q  <= 16'd0;
    end else if (state == CORRECT) begin
      // the beam's delay offset is applied in place, one cycle after the commit count
      pulse_time <= pulse_time - {30'd0, offset};
    end else if (state == HEADER && transfer) begin
      case (position)
        3'd0: begin
          unresolved_q      <= link_data[15];
          doublet_q         <= link_data[14];
          pulse_time[39:32] <= link_data[7:0];
        end
        3'd1: pulse_time[31:16] <= link_data;
        3'd2: pulse_time[15:0]  <= link_data;
        3'd3: amplitude_q       <= link_data;
        default: ;
      endcase
    end
  end

  // window end, computed beside the corrected time
  always @(posedge clk) begin
    if (!rst_n)
      end_q <= 40'd0;
    else if (state == CORRECT)
      end_q <= pulse_time + {{23{end_offset[16]}}, end_offset};
  end

  always @(posedge clk) begin
    if (!rst_n)
      head_valid_q <= 1'b0;
    else
      head_valid_q <= (next_state == HELD);
  end

  // age since commit, saturating
  always @(posedge clk) begin
    if (!rst_n)
      age <= 16'd0;
    else if (state == HEADER && transfer && position == 3'd4)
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
      blocking_q  <= (state == CORRECT) | (state == HEADER && (beat_count != 3'd0 || link_pending));
    end
  end

  // area beats, paired into words
  always @(posedge clk) begin
    if (!rst_n) begin
      area_count   <= 4'd0;
      low_half     <= 16'd0;
      area_valid_q <= 1'b0;
      area_data_q  <= 32'd0;
      area_last_q  <= 1'b0;
    end else begin
      area_valid_q <= 1'b0;
      area_last_q  <= 1'b0;
      if (state == STREAM && transfer) begin
        area_count <= area_count + 4'd1;
        if (!area_count[0]) begin
          low_half <= link_data;
        end else begin
          area_valid_q <= 1'b1;
          area_data_q  <= {link_data, low_half};
          area_last_q  <= (area_count == 4'd15);
        end
      end
    end
  end

  assign link_ready      = ready_q;
  assign head_valid      = head_valid_q;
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
