`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real LANE_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;

  // minimum reset lengths
  localparam real CORE_RESET = 1000.0;
  localparam real LANE_RESET = 1000.0;
  localparam real RING_RESET = 2000.0;

  reg core_clk = 1'b0;
  reg [3:0] lane_clk = 4'd0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg lane_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;
  wire ring_out_data;
  wire ring_out_frame;
  wire [9:0] scan_out;

  algenib dut (
    .lane0_clk      (lane_clk[0]),
    .lane0_frame    (1'b0),
    .lane0_data     (8'd0),
    .lane1_clk      (lane_clk[1]),
    .lane1_frame    (1'b0),
    .lane1_data     (8'd0),
    .lane2_clk      (lane_clk[2]),
    .lane2_frame    (1'b0),
    .lane2_data     (8'd0),
    .lane3_clk      (lane_clk[3]),
    .lane3_frame    (1'b0),
    .lane3_data     (8'd0),
    .out_clk        (out_clk),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_clk       (ring_clk),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // clocks, the asynchronous ones at unrelated phases
  // core_clk edges are placed at absolute times, because a half period of 4.3475 ns rounded
  // to the time precision would drift by a picosecond each cycle
  real core_edge = 0.0;

  initial begin
    forever begin
      core_edge = core_edge + CORE_PERIOD / 2.0;
      #(core_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      initial begin
        #(3.1 * (lane + 1));
        forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
      end
    end
  endgenerate

  initial begin
    #(37.0);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // core outputs are checked from 8 core_clk cycles after core_rst_n rises, ring outputs from
  // 8 ring_clk cycles of ring_rst_n low; a second core reset alone, from a known state, must
  // bring out_valid low within 8 core_clk cycles of its first low sample
  localparam real IDLE_BEFORE_SECOND = 1500.0;
  localparam real IDLE_AFTER_SECOND = 1500.0;

  real first_core_low = -1.0;
  real first_ring_low = -1.0;
  real core_release = -1.0;
  real second_low = -1.0;
  real second_release = -1.0;
  real core_from = 1.0e9;
  real ring_from = 1.0e9;
  real low_from = 1.0e9;
  real finish_time = 0.0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && first_core_low < 0.0)
      first_core_low = $realtime;
    if (core_rst_n === 1'b0 && second_release < 0.0 && core_release > 0.0 && low_from > 1.0e8)
      low_from = $realtime + 8.0 * CORE_PERIOD;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && first_ring_low < 0.0) begin
      first_ring_low = $realtime;
      ring_from = first_ring_low + 8.0 * RING_PERIOD;
    end
  end

  // resets: all from power-up, each released after its minimum length on a falling edge of its clock
  initial begin
    #(CORE_RESET);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $realtime;
    core_from = core_release + 8.0 * CORE_PERIOD;

    #(RING_RESET - CORE_RESET + IDLE_BEFORE_SECOND);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    second_low = $realtime;
    #(CORE_RESET);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    second_release = $realtime;
  end

  initial begin
    #(LANE_RESET);
    lane_rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // monitors
  localparam int SIGNALS = 5;
  reg [8*16-1:0] names [SIGNALS];
  real last_unknown [SIGNALS];
  real first_violation [SIGNALS];
  integer violations [SIGNALS];
  wire [SIGNALS-1:0] unknown;

  assign unknown[0] = (^out_valid) === 1'bx;
  assign unknown[1] = (^out_clk) === 1'bx;
  assign unknown[2] = (^ring_out_frame) === 1'bx;
  assign unknown[3] = (^ring_out_data) === 1'bx;
  assign unknown[4] = (^out_data) === 1'bx;

  integer index;

  initial begin
    names[0] = "out_valid";
    names[1] = "out_clk";
    names[2] = "ring_out_frame";
    names[3] = "ring_out_data";
    names[4] = "out_data";
    for (index = 0; index < SIGNALS; index = index + 1) begin
      last_unknown[index] = -1.0;
      first_violation[index] = -1.0;
      violations[index] = 0;
    end
  end

  function real window(input integer signal);
    window = signal == 2 || signal == 3 ? ring_from : core_from;
  endfunction

  real power_up_unknown = -1.0;

  task judge(input integer signal);
    if (unknown[signal]) begin
      last_unknown[signal] = $realtime;
      if (signal == 0 && second_low < 0.0)
        power_up_unknown = $realtime;
      if ($realtime >= window(signal)) begin
        if (violations[signal] == 0)
          first_violation[signal] = $realtime;
        violations[signal] = violations[signal] + 1;
      end
    end
  endtask

  // on every change, and on every clock edge for a value that was unknown before its window opened
  always @(unknown[0] or core_clk) judge(0);
  always @(unknown[1] or core_clk) judge(1);
  always @(unknown[2] or ring_clk) judge(2);
  always @(unknown[3] or ring_clk) judge(3);
  always @(unknown[4] or core_clk) judge(4);

  // out_valid held low through the second core reset
  integer not_low = 0;
  real first_not_low = -1.0;

  always @(core_clk) begin
    if ($realtime >= low_from && second_release < 0.0 && out_valid !== 1'b0) begin
      if (not_low == 0)
        first_not_low = $realtime;
      not_low = not_low + 1;
    end
  end

  // out_data is zero outside events, seen where the host captures
  integer captures = 0;
  integer data_errors = 0;
  real first_data_error = -1.0;
  integer edges_first = 0;
  integer edges_second = 0;

  always @(negedge out_clk) begin
    if ($realtime >= core_from) begin
      captures = captures + 1;
      if (out_valid === 1'b0 && out_data !== 16'd0) begin
        if (data_errors == 0)
          first_data_error = $realtime;
        data_errors = data_errors + 1;
      end
    end
  end

  // out_clk runs whenever core_clk runs and the divider is out of reset
  always @(posedge out_clk) begin
    if ($realtime >= core_from && second_low < 0.0)
      edges_first = edges_first + 1;
    if (second_release > 0.0 && $realtime >= second_release + 8.0 * CORE_PERIOD)
      edges_second = edges_second + 1;
  end

  integer failures = 0;

  initial begin
    #(20000.0);
    $display("RESETX FAIL watchdog");
    $finish;
  end

  // verdict
  initial begin
    wait (second_release > 0.0);
    #(IDLE_AFTER_SECOND);
    finish_time = $realtime;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (violations[index] != 0) begin
        $display("RESETX %0s: FAIL, unknown at %0.1f ns, %0d times from %0.1f ns", names[index],
                 first_violation[index], violations[index], window(index));
        failures = failures + 1;
      end else if (last_unknown[index] < 0.0) begin
        $display("RESETX %0s: ok, known from %0.1f ns to %0.1f ns, never unknown", names[index],
                 window(index), finish_time);
      end else begin
        $display("RESETX %0s: ok, known from %0.1f ns to %0.1f ns, last unknown at %0.1f ns", names[index],
                 window(index), finish_time, last_unknown[index]);
      end
    end

    if (not_low != 0) begin
      $display("RESETX out_valid: FAIL, not low at %0.1f ns in the core reset from %0.1f ns, %0d times",
               first_not_low, second_low, not_low);
      failures = failures + 1;
    end else begin
      $display("RESETX out_valid: ok, low from %0.1f ns to the end of the core reset from %0.1f ns", low_from,
               second_low);
    end

    // outside the windows, so only reported
    if (power_up_unknown > first_core_low + 8.0 * CORE_PERIOD && power_up_unknown < core_from)
      $display("RESETX note: out_valid was unknown until %0.1f ns in the power-up reset, %0.1f ns after core_rst_n rose",
               power_up_unknown, power_up_unknown - core_release);

    if (edges_first < (second_low - core_from) / (2.0 * CORE_PERIOD) - 2.0 ||
        edges_second < (finish_time - second_release) / (2.0 * CORE_PERIOD) - 6.0) begin
      $display("RESETX out_clk: FAIL, %0d and %0d rising edges after the two core resets", edges_first, edges_second);
      failures = failures + 1;
    end else begin
      $display("RESETX out_clk: ok, %0d and %0d rising edges after the two core resets", edges_first, edges_second);
    end

    if (data_errors != 0) begin
      $display("RESETX out_data: FAIL, not zero while out_valid is low at %0.1f ns, %0d of %0d captures",
               first_data_error, data_errors, captures);
      failures = failures + 1;
    end else if (captures == 0) begin
      $display("RESETX out_data: FAIL, no capture edge of out_clk");
      failures = failures + 1;
    end else begin
      $display("RESETX out_data: ok, zero while out_valid is low at all %0d captures", captures);
    end

    if ((^scan_out) === 1'bx)
      $display("RESETX note: scan_out is %b in functional mode, not checked", scan_out);

    if (failures == 0)
      $display("RESETX PASS");
    else
      $display("RESETX FAIL %0d", failures);
    $finish;
  end

endmodule
