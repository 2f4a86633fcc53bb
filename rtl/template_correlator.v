module template_correlator #(
  parameter MAC_LANES = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_mode,
  input  wire                    hold,
  input  wire                    clear,
  input  wire [1:0]              bank_ready,
  input  wire [5:0]              bank_class,
  input  wire [32*MAC_LANES-1:0] bank_window,
  output wire                    bank_start,
  output wire                    bank_start_index,
  output wire [1:0]              bank_rotate,
  input  wire                    record_done,
  output wire                    store_read,
  output wire [7:0]              store_addr,
  input  wire [63:0]             store_data,
  output reg                     params_load,
  output reg                     stream_valid,
  output reg  [37:0]             stream_value,
  output reg  [3:0]              stream_shift,
  output reg                     stream_bank
);

  localparam PASSES = 16 / MAC_LANES;
  localparam LAST_PHASE = 31 + MAC_LANES;
  localparam [1:0] LAST_PASS = PASSES - 1;

  // issue stage
  reg       issue_active;
  reg       issue_bank;
  reg [1:0] issue_pass;
  reg [5:0] issue_phase;
  reg       next_bank;
  reg [1:0] outstanding;

  // fetch stage: store data arrives
  reg       fetch_valid;
  reg       fetch_bank;
  reg [1:0] fetch_pass;
  reg [5:0] fetch_phase;
  reg       fetch_tap;

  // operand stage
  reg       operand_valid;
  reg       operand_bank;
  reg [1:0] operand_pass;
  reg [5:0] operand_phase;

  // product and accumulate stages
  reg       product_valid;
  reg       product_first;
  reg       product_last;
  reg       product_bank;
  reg [1:0] product_pass;
  reg       accumulate_valid;
  reg       accumulate_last;
  reg       accumulate_bank;
  reg [1:0] accumulate_pass;

  // result stream
  reg       streaming;
  reg [2:0] stream_lane;
  reg [1:0] stream_pass;
  reg       stream_record_bank;

  reg [63:0] tap_word;
  reg [15:0] tap;

  wire tap_clk;
  wire lane_clk;

  wire       pass_end = issue_phase == LAST_PHASE;
  wire       record_end = issue_active && pass_end && (issue_pass == LAST_PASS);
  wire       start = (!issue_active || record_end) && bank_ready[next_bank] && (outstanding != 2'd2) && !hold;
  wire [2:0] issue_class = issue_bank ? bank_class[5:3] : bank_class[2:0];
  wire       tap_read = issue_active && !issue_phase[5] && (issue_phase[1:0] == 2'b00);
  wire       params_read = issue_active && (issue_pass == 2'd0) && (issue_phase == 6'd17);

  assign bank_start = start;
  assign bank_start_index = next_bank;
  assign store_read = tap_read || params_read;
  assign store_addr = params_read ? {5'b11000, issue_class} : {2'b00, issue_class, issue_phase[4:2]};
  assign bank_rotate = {operand_valid && operand_bank, operand_valid && !operand_bank};

  // sequencer
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_active <= 1'b0;
      issue_bank <= 1'b0;
      issue_pass <= 2'd0;
      issue_phase <= 6'd0;
      next_bank <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        issue_bank <= next_bank;
        issue_pass <= 2'd0;
        issue_phase <= 6'd0;
        next_bank <= !next_bank;
      end else if (issue_active) begin
        if (pass_end) begin
          issue_phase <= 6'd0;
          issue_pass <= issue_pass + 2'd1;
          if (issue_pass == LAST_PASS) begin
            issue_active <= 1'b0;
          end
        end else begin
          issue_phase <= issue_phase + 6'd1;
        end
      end

      if (start && !record_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (record_done && !start) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // pipeline control
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_valid <= 1'b0;
      fetch_tap <= 1'b0;
      params_load <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
      streaming <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_active;
      fetch_bank <= issue_bank;
      fetch_pass <= issue_pass;
      fetch_phase <= issue_phase;
      fetch_tap <= tap_read;
      params_load <= params_read;

      operand_valid <= fetch_valid;
      operand_bank <= fetch_bank;
      operand_pass <= fetch_pass;
      operand_phase <= fetch_phase;

      product_valid <= operand_valid;
      product_first <= operand_valid && (operand_phase == 6'd0);
      product_last <= operand_valid && (operand_phase == 6'd31);
      product_bank <= operand_bank;
      product_pass <= operand_pass;

      accumulate_valid <= product_valid;
      accumulate_last <= product_last;
      accumulate_bank <= product_bank;
      accumulate_pass <= product_pass;

      if (accumulate_last) begin
        streaming <= 1'b1;
        stream_lane <= 3'd0;
        stream_pass <= accumulate_pass;
        stream_record_bank <= accumulate_bank;
      end else if (streaming) begin
        stream_lane <= stream_lane + 3'd1;
        if (stream_lane == MAC_LANES - 1) begin
          streaming <= 1'b0;
        end
      end

      stream_valid <= streaming;
    end
  end

  // template word, one every four cycles
  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (fetch_tap),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_word <= store_data;
  end

  // lanes: operands outside the window are zero, so idle cycles add nothing
  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (operand_valid || product_valid || accumulate_valid),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  wire [6:0] window_base = operand_pass * MAC_LANES + operand_phase;

  // the first-product flag runs on the lane clock, as the sums do, so that the
  // gate's tree adds no skew to the accumulate path; it is read only at a lane
  // clock edge, and the edge that follows a first product always comes
  reg accumulate_first;

  always @(posedge lane_clk) begin
    accumulate_first <= product_first;
  end

  always @(posedge lane_clk) begin
    case (operand_phase[1:0])
      2'd0: tap <= tap_word[15:0];
      2'd1: tap <= tap_word[31:16];
      2'd2: tap <= tap_word[47:32];
      default: tap <= tap_word[63:48];
    endcase
  end

  wire [38*MAC_LANES-1:0] lane_sums;

  genvar j;
  generate
    for (j = 0; j < MAC_LANES; j = j + 1) begin : lane
      wire        [15:0] sample = operand_bank ? bank_window[16*(MAC_LANES+j) +: 16] : bank_window[16*j +: 16];
      wire               in_window = operand_valid && !operand_phase[5] && (window_base + j < 7'd32);
      reg         [15:0] operand;
      reg         [23:0] product_low;
      reg         [23:0] product_high;
      reg         [37:0] sum;
      wire        [25:0] low_full = {1'b0, operand} * {1'b0, tap[7:0]};
      wire signed [24:0] high_full = $signed({1'b0, operand}) * $signed(tap[15:8]);
      wire        [37:0] low_wide = {14'd0, product_low};
      wire        [37:0] high_wide = {{6{product_high[23]}}, product_high, 8'd0};
      wire        [37:0] base = accumulate_first ? 38'd0 : sum;

      // the tap is split into two bytes to halve the multiplier depth, and the
      // accumulate stage adds both partial products
      always @(posedge lane_clk) begin
        operand <= in_window ? sample : 16'd0;
        product_low <= low_full[23:0];
        product_high <= high_full[23:0];
        sum <= base + low_wide + high_wide;
      end

      assign lane_sums[38*j +: 38] = sum;
    end
  endgenerate

  // results leave one per cycle before the next pass overwrites the sums
  always @(posedge clk) begin
    stream_value <= lane_sums[38*stream_lane +: 38];
    stream_shift <= stream_pass * MAC_LANES + stream_lane;
    stream_bank <= stream_record_bank;
  end

endmodule
