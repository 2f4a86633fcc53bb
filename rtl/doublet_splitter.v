module doublet_splitter #(
  parameter QUEUE_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        hold,
  input  wire        clear,
  output wire        pulse_busy,
  input  wire        stream_valid,
  input  wire [37:0] stream_value,
  input  wire [3:0]  stream_shift,
  input  wire        stream_bank,
  input  wire        params_load,
  input  wire [63:0] store_data,
  input  wire [5:0]  bank_class,
  input  wire [79:0] bank_time,
  input  wire [5:0]  bank_slot,
  input  wire [31:0] bank_commit_count,
  output reg         bank_free,
  output reg         bank_free_index,
  output reg         record_done,
  output wire        coefficient_read,
  output wire [7:0]  coefficient_addr,
  input  wire        coefficient_grant,
  output reg         area_req,
  output reg  [2:0]  area_slot,
  input  wire        area_valid,
  input  wire [15:0] area_data,
  output wire        beat_valid,
  output wire [15:0] beat_data,
  output wire        beat_first,
  output wire        beat_last,
  output wire        beat_record_end,
  input  wire        beat_taken
);

  localparam IDLE = 4'd0;
  localparam CLASSIFY = 4'd1;
  localparam TIME = 4'd2;
  localparam COEFFICIENT = 4'd3;
  localparam CAPTURE = 4'd4;
  localparam PRODUCTS = 4'd5;
  localparam SETTLE = 4'd6;
  localparam CHECK = 4'd7;
  localparam DIVIDE = 4'd8;
  localparam AREAS = 4'd9;
  localparam SEND = 4'd10;

  // class parameters of the record being correlated
  reg [35:0] threshold;
  reg [15:0] class_g0;
  reg [5:0]  class_f0;
  reg [3:0]  class_min_sep;

  // peak detection on the correlation stream
  reg [37:0] current_value;
  reg [3:0]  current_shift;
  reg        current_rises;
  reg        current_above;
  reg        final_pending;
  reg        copy_waiting;
  reg        record_bank;
  reg [1:0]  peak_count;
  reg [3:0]  peak1_shift;
  reg [3:0]  peak2_shift;
  reg [37:0] peak1_value;
  reg [37:0] peak2_value;

  // handoff to the fit
  reg        hand_valid;
  reg [1:0]  hand_count;
  reg [3:0]  hand_p1;
  reg [3:0]  hand_p2;
  reg [37:0] hand_c1;
  reg [37:0] hand_c2;
  reg [15:0] hand_g0;
  reg [5:0]  hand_f0;
  reg [3:0]  hand_min_sep;
  reg [2:0]  hand_class;
  reg [2:0]  hand_slot;
  reg [39:0] hand_time;
  reg [15:0] hand_commit;

  // fit control
  reg [3:0]  state;
  reg        singlet;
  reg        doublet;
  reg [3:0]  separation;
  reg [15:0] time1_low;
  reg [15:0] time2_low;
  reg        time1_carry;
  reg        time2_carry;
  reg [23:0] time1_high;
  reg [23:0] time2_high;
  reg [15:0] g11;
  reg [15:0] g12;
  reg [15:0] g22;
  reg [5:0]  fit_shift;
  reg        fit_sum;
  reg [1:0]  fit_column;
  reg        fit_term;
  reg [15:0] amplitude1;
  reg [15:0] amplitude2;
  reg        amplitude1_negative;
  reg        amplitude2_negative;
  reg        amplitude1_zero;
  reg        amplitude2_zero;
  reg        amplitudes_ready;
  reg [16:0] ratio;
  reg        divider_start;

  // areas
  reg [255:0] area_buffer;
  reg [4:0]   area_count;

  // beat issue
  reg       pulse_second;
  reg [4:0] beat_index;
  reg [3:0] credit;

  // shared multiplier: operand, partial product, product and accumulate stages
  reg signed [16:0] operand_a;
  reg signed [16:0] operand_b;
  reg               operand_fit;
  reg               operand_sum;
  reg [1:0]         operand_column;
  reg               operand_term;
  reg               operand_beat;
  reg               operand_header;
  reg [15:0]        operand_value;
  reg               operand_first;
  reg               operand_last;
  reg               operand_record_end;
  reg               operand_second;
  reg signed [25:0] partial_low;
  reg signed [25:0] partial_high;
  reg               partial_fit;
  reg               partial_sum;
  reg [1:0]         partial_column;
  reg               partial_term;
  reg               partial_beat;
  reg               partial_header;
  reg [15:0]        partial_value;
  reg               partial_first;
  reg               partial_last;
  reg               partial_record_end;
  reg               partial_second;
  reg signed [33:0] product;
  reg               product_fit;
  reg               product_sum;
  reg [1:0]         product_column;
  reg               product_term;
  reg               product_beat;
  reg               product_header;
  reg [15:0]        product_value;
  reg               product_first;
  reg               product_last;
  reg               product_record_end;
  reg               product_second;
  reg signed [35:0] accumulator;
  reg [15:0]        sum_word0;
  reg [15:0]        sum_word1;
  reg               sum_ready;
  reg               sum_index;
  reg [55:0]        coarse;
  reg               coarse_valid;
  reg               coarse_index;
  reg               coarse_negative;

  wire params_clk;
  wire stream_clk;
  wire peak_clk;
  wire hand_clk;
  wire fit_clk;
  wire coefficient_clk;
  wire area_clk;
  wire sum_clk;
  wire result_clk;

  wire divider_done;
  wire [16:0] quotient;

  // class parameters
  clock_gate u_params_gate (
    .clk       (clk),
    .enable    (params_load),
    .test_mode (test_mode),
    .gated_clk (params_clk)
  );

  always @(posedge params_clk) begin
    threshold <= store_data[35:0];
    class_min_sep <= store_data[39:36];
    class_f0 <= store_data[45:40];
    class_g0 <= store_data[63:48];
  end

  // peaks: shift s is decided when s + 1 arrives, shift 15 one cycle after it arrives
  wire rises = $signed(stream_value) > $signed(current_value);
  wire above = $signed(stream_value) >= $signed({2'b00, threshold});
  wire decide = (stream_valid && (stream_shift != 4'd0)) || final_pending;
  wire found = decide && current_above && current_rises && (final_pending || !rises);
  wire copy = copy_waiting && !hand_valid;

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_valid),
    .test_mode (test_mode),
    .gated_clk (stream_clk)
  );

  always @(posedge stream_clk) begin
    if (stream_valid) begin
      current_value <= stream_value;
      current_shift <= stream_shift;
      current_rises <= (stream_shift == 4'd0) || rises;
      current_above <= above;
      record_bank <= stream_bank;
    end
  end

  clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (found),
    .test_mode (test_mode),
    .gated_clk (peak_clk)
  );

  always @(posedge peak_clk) begin
    if (found && (peak_count == 2'd0)) begin
      peak1_shift <= current_shift;
      peak1_value <= current_value;
    end
    if (found && (peak_count == 2'd1)) begin
      peak2_shift <= current_shift;
      peak2_value <= current_value;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      final_pending <= 1'b0;
      copy_waiting <= 1'b0;
      peak_count <= 2'd0;
      bank_free <= 1'b0;
    end else begin
      final_pending <= stream_valid && (stream_shift == 4'd15);
      copy_waiting <= final_pending || (copy_waiting && !copy);
      if (copy) begin
        peak_count <= 2'd0;
      end else if (found && (peak_count != 2'd3)) begin
        peak_count <= peak_count + 2'd1;
      end
      bank_free <= copy;
      bank_free_index <= record_bank;
    end
  end

  // handoff, held until the record's last beat is issued
  clock_gate u_hand_gate (
    .clk       (clk),
    .enable    (copy),
    .test_mode (test_mode),
    .gated_clk (hand_clk)
  );

  always @(posedge hand_clk) begin
    hand_count <= peak_count;
    hand_p1 <= (peak_count == 2'd0) ? 4'd0 : peak1_shift;
    hand_p2 <= peak2_shift;
    hand_c1 <= peak1_value;
    hand_c2 <= peak2_value;
    hand_g0 <= class_g0;
    hand_f0 <= class_f0;
    hand_min_sep <= class_min_sep;
    hand_class <= bank_class[3*record_bank +: 3];
    hand_slot <= bank_slot[3*record_bank +: 3];
    hand_time <= bank_time[40*record_bank +: 40];
    hand_commit <= bank_commit_count[16*record_bank +: 16];
  end

  // fit sequence
  wire       last_product = (fit_column == 2'd2) && fit_term && (singlet || fit_sum);
  wire [3:0] hand_separation = hand_p2 - hand_p1;
  wire       unresolved = !singlet && !doublet;
  wire [16:0] amplitude_total = {1'b0, amplitude1} + {1'b0, amplitude2};
  wire       issue = (state == SEND) && (credit != 4'd0) && !(hold && (beat_index == 5'd0));
  wire       issue_last = beat_index == 5'd20;
  wire       record_last = issue && issue_last && (pulse_second || !doublet);

  assign coefficient_read = state == COEFFICIENT;
  assign coefficient_addr = 8'd64 + {1'b0, hand_class, separation};
  assign pulse_busy = ((state == SEND) && (beat_index != 5'd0)) || operand_beat || partial_beat || product_beat;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      hand_valid <= 1'b0;
      record_done <= 1'b0;
      area_req <= 1'b0;
      divider_start <= 1'b0;
    end else begin
      record_done <= 1'b0;
      area_req <= 1'b0;
      divider_start <= 1'b0;
      if (copy) begin
        hand_valid <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (hand_valid && !hold) begin
            state <= CLASSIFY;
            area_req <= 1'b1;
            area_slot <= hand_slot;
          end
        end
        CLASSIFY: begin
          state <= TIME;
        end
        TIME: begin
          if (doublet) begin
            state <= COEFFICIENT;
          end else if (singlet) begin
            state <= PRODUCTS;
          end else begin
            state <= AREAS;
          end
        end
        COEFFICIENT: begin
          if (coefficient_grant) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= PRODUCTS;
        end
        PRODUCTS: begin
          if (last_product) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (amplitudes_ready) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (doublet && !(amplitude1_negative || amplitude2_negative || (amplitude1_zero && amplitude2_zero))) begin
            state <= DIVIDE;
            divider_start <= 1'b1;
          end else begin
            state <= AREAS;
          end
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= AREAS;
          end
        end
        AREAS: begin
          if (area_count[4]) begin
            state <= SEND;
          end
        end
        default: begin
          if (record_last) begin
            state <= IDLE;
            hand_valid <= 1'b0;
            record_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // fit registers
  wire fit_load = (state == CLASSIFY) || (state == TIME) || (state == CAPTURE) || (state == PRODUCTS)
                  || (state == CHECK) || (state == DIVIDE);

  clock_gate u_fit_gate (
    .clk       (clk),
    .enable    (fit_load),
    .test_mode (test_mode),
    .gated_clk (fit_clk)
  );

  always @(posedge fit_clk) begin
    case (state)
      CLASSIFY: begin
        separation <= hand_separation;
        singlet <= hand_count == 2'd1;
        doublet <= (hand_count == 2'd2) && (hand_separation >= hand_min_sep);
        {time1_carry, time1_low} <= {1'b0, hand_time[15:0]} + {11'd0, hand_p1, 2'b00};
        {time2_carry, time2_low} <= {1'b0, hand_time[15:0]} + {11'd0, hand_p2, 2'b00};
        ratio <= 17'h10000;
        fit_shift <= hand_f0;
      end
      TIME: begin
        time1_high <= hand_time[39:16] + {23'd0, time1_carry};
        time2_high <= hand_time[39:16] + {23'd0, time2_carry};
        fit_sum <= 1'b0;
        fit_column <= 2'd0;
        fit_term <= 1'b0;
      end
      CAPTURE: begin
        fit_shift <= store_data[5:0];
      end
      PRODUCTS: begin
        fit_term <= !fit_term;
        if (fit_term) begin
          fit_column <= (fit_column == 2'd2) ? 2'd0 : fit_column + 2'd1;
          if (fit_column == 2'd2) begin
            fit_sum <= 1'b1;
          end
        end
      end
      CHECK: begin
        if (amplitude1_negative || amplitude2_negative || (amplitude1_zero && amplitude2_zero)) begin
          doublet <= 1'b0;
        end
      end
      DIVIDE: begin
        if (divider_done) begin
          ratio <= quotient;
        end
      end
      default: begin
      end
    endcase
  end

  // doublet coefficients
  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (state == CAPTURE),
    .test_mode (test_mode),
    .gated_clk (coefficient_clk)
  );

  always @(posedge coefficient_clk) begin
    g11 <= store_data[63:48];
    g12 <= store_data[47:32];
    g22 <= store_data[31:16];
  end

  serial_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (clear),
    .start       (divider_start),
    .numerator   (amplitude1),
    .denominator (amplitude_total),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // areas: shifted in once, rotated out for each pulse
  wire area_rotate = issue && (beat_index >= 5'd5);

  clock_gate u_area_gate (
    .clk       (clk),
    .enable    (area_valid || area_rotate),
    .test_mode (test_mode),
    .gated_clk (area_clk)
  );

  always @(posedge area_clk) begin
    area_buffer <= {(area_valid ? area_data : area_buffer[15:0]), area_buffer[255:16]};
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      area_count <= 5'd0;
    end else if (area_req) begin
      area_count <= 5'd0;
    end else if (area_valid) begin
      area_count <= area_count + 5'd1;
    end
  end

  // beat issue
  wire [39:0] pulse_time = pulse_second ? {time2_high, time2_low} : {time1_high, time1_low};
  reg  [15:0] header_value;

  always @(*) begin
    case (beat_index)
      5'd0: header_value = {unresolved, doublet, pulse_second, hand_class, 2'b00, pulse_time[39:32]};
      5'd1: header_value = pulse_time[31:16];
      5'd2: header_value = pulse_time[15:0];
      5'd3: header_value = pulse_second ? amplitude2 : (unresolved ? 16'd0 : amplitude1);
      default: header_value = hand_commit;
    endcase
  end

  always @(posedge clk) begin
    if (state != SEND) begin
      pulse_second <= 1'b0;
      beat_index <= 5'd0;
    end else if (issue) begin
      beat_index <= issue_last ? 5'd0 : beat_index + 5'd1;
      if (issue_last) begin
        pulse_second <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= QUEUE_DEPTH;
    end else if (issue && !beat_taken) begin
      credit <= credit - 4'd1;
    end else if (beat_taken && !issue) begin
      credit <= credit + 4'd1;
    end
  end

  // multiplier operands
  reg signed [16:0] fit_coefficient;
  wire       [37:0] fit_value = fit_term ? hand_c2 : hand_c1;
  reg signed [16:0] fit_chunk;

  always @(*) begin
    if (singlet) begin
      fit_coefficient = fit_term ? 17'sd0 : $signed({1'b0, hand_g0});
    end else if (!fit_sum) begin
      fit_coefficient = fit_term ? $signed({g12[15], g12}) : $signed({g11[15], g11});
    end else begin
      fit_coefficient = fit_term ? $signed({g22[15], g22}) : $signed({g12[15], g12});
    end
    case (fit_column)
      2'd0: fit_chunk = $signed({1'b0, fit_value[15:0]});
      2'd1: fit_chunk = $signed({1'b0, fit_value[31:16]});
      default: fit_chunk = $signed({{11{fit_value[37]}}, fit_value[37:32]});
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_fit <= 1'b0;
      operand_beat <= 1'b0;
      partial_fit <= 1'b0;
      partial_beat <= 1'b0;
      product_fit <= 1'b0;
      product_beat <= 1'b0;
      sum_ready <= 1'b0;
      coarse_valid <= 1'b0;
      amplitudes_ready <= 1'b0;
    end else begin
      operand_fit <= state == PRODUCTS;
      operand_beat <= issue;
      partial_fit <= operand_fit;
      partial_beat <= operand_beat;
      product_fit <= partial_fit;
      product_beat <= partial_beat;
      sum_ready <= product_fit && (product_column == 2'd2) && product_term;
      coarse_valid <= sum_ready;
      if (state == TIME) begin
        amplitudes_ready <= 1'b0;
      end else if (coarse_valid && (coarse_index || singlet)) begin
        amplitudes_ready <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (state == SEND) begin
      operand_a <= $signed({1'b0, area_buffer[15:0]});
      operand_b <= $signed({1'b0, ratio[15:0]});
    end else begin
      operand_a <= fit_coefficient;
      operand_b <= fit_chunk;
    end
    operand_sum <= fit_sum;
    operand_column <= fit_column;
    operand_term <= fit_term;
    operand_header <= beat_index < 5'd5;
    operand_value <= (beat_index < 5'd5) ? header_value : area_buffer[15:0];
    operand_first <= beat_index == 5'd0;
    operand_last <= issue_last;
    operand_record_end <= (beat_index == 5'd0) && (pulse_second || !doublet);
    operand_second <= pulse_second;

    // two 17 x 9 partial products, added in the next stage
    partial_low <= operand_a * $signed({1'b0, operand_b[7:0]});
    partial_high <= operand_a * $signed(operand_b[16:8]);
    partial_sum <= operand_sum;
    partial_column <= operand_column;
    partial_term <= operand_term;
    partial_header <= operand_header;
    partial_value <= operand_value;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_record_end <= operand_record_end;
    partial_second <= operand_second;

    product <= {{8{partial_low[25]}}, partial_low} + {partial_high, 8'd0};
    product_sum <= partial_sum;
    product_column <= partial_column;
    product_term <= partial_term;
    product_header <= partial_header;
    product_value <= partial_value;
    product_first <= partial_first;
    product_last <= partial_last;
    product_record_end <= partial_record_end;
    product_second <= partial_second;
  end

  // column sums: carries move up sixteen bits per column
  wire signed [35:0] product_wide = {{2{product[33]}}, product};

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_fit),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always @(posedge sum_clk) begin
    if (product_fit) begin
      if (!product_term) begin
        accumulator <= ((product_column == 2'd0) ? 36'sd0 : (accumulator >>> 16)) + product_wide;
      end else begin
        accumulator <= accumulator + product_wide;
      end
      if (!product_term && (product_column == 2'd1)) begin
        sum_word0 <= accumulator[15:0];
      end
      if (!product_term && (product_column == 2'd2)) begin
        sum_word1 <= accumulator[15:0];
      end
    end
  end

  always @(posedge clk) begin
    sum_index <= product_sum;
  end

  // amplitude = floor(sum / 2^shift), limited to 16 bits, in two shift stages
  wire [55:0] full_sum = {accumulator[23:0], sum_word1, sum_word0};
  wire [55:0] fine = coarse >> fit_shift[2:0];
  wire        fine_high = |fine[55:16];
  wire        fine_zero = fine == 56'd0;
  wire [15:0] fine_amplitude = fine_high ? 16'hffff : fine[15:0];

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_ready || coarse_valid),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    if (sum_ready) begin
      coarse <= full_sum >> {fit_shift[5:3], 3'b000};
      coarse_negative <= accumulator[35];
      coarse_index <= sum_index;
    end
    if (coarse_valid && !coarse_index) begin
      amplitude1 <= fine_amplitude;
      amplitude1_negative <= coarse_negative;
      amplitude1_zero <= fine_zero;
    end
    if (coarse_valid && coarse_index) begin
      amplitude2 <= fine_amplitude;
      amplitude2_negative <= coarse_negative;
      amplitude2_zero <= fine_zero;
    end
  end

  // beats leave the multiplier in order; area beats take their share of the area
  wire [15:0] area_first = ratio[16] ? product_value : product[31:16];

  assign beat_valid = product_beat;
  assign beat_data = product_header ? product_value : (product_second ? product_value - area_first : area_first);
  assign beat_first = product_first;
  assign beat_last = product_last;
  assign beat_record_end = product_record_end;

endmodule
