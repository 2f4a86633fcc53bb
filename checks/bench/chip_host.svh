  // the chip, its clocks, the ring host and the host's event receiver

  localparam real CORE_PERIOD = 8.695;
  localparam real LANE_PERIOD = 20.0;
  localparam real RING_PERIOD = 20.0;

  logic [3:0] lane_clk = '0;
  logic [3:0] lane_frame = '0;
  logic [7:0] lane_data [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;
  wire ring_out_data;
  wire ring_out_frame;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;
  wire [9:0] scan_out;

  algenib dut (
    .lane0_clk      (lane_clk[0]),
    .lane0_frame    (lane_frame[0]),
    .lane0_data     (lane_data[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_frame    (lane_frame[1]),
    .lane1_data     (lane_data[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_frame    (lane_frame[2]),
    .lane2_data     (lane_data[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_frame    (lane_frame[3]),
    .lane3_data     (lane_data[3]),
    .out_clk        (out_clk),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  `include "records.svh"

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("error: %s (at %0.1f ns)", message, $realtime);
  endfunction

  // ring host

  logic [53:0] returned_frame;
  int returned_bits = 0;
  bit returned = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      returned_frame = {returned_frame[52:0], ring_out_data};
      returned_bits++;
    end else if (returned_bits > 0) begin
      returned = returned_bits == 54;
      returned_bits = 0;
    end
  end

  task automatic ring_access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [53:0] frame = make_frame(hop, write, address, data);
    value = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      returned = 1'b0;
      @(negedge ring_clk);
      for (int i = 53; i >= 0; i--) begin
        ring_in_frame = 1'b1;
        ring_in_data = frame[i];
        @(negedge ring_clk);
      end
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 300 && !returned; wait_cycles++)
        @(negedge ring_clk);
      if (returned && returned_frame[0]) begin
        value = returned_frame[32:1];
        return;
      end
      repeat (10) @(negedge ring_clk);
    end
    fail($sformatf("ring access to hop %0d address %h never accepted", hop, address));
  endtask

  task automatic ring_write(int hop, logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(hop, 1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] value);
    ring_access(hop, 1'b0, address, '0, value);
  endtask

  task automatic store_write(int hop, int word, logic [63:0] value);
    ring_write(hop, 16'(2 * word), value[31:0]);
    ring_write(hop, 16'(2 * word + 1), value[63:32]);
  endtask

  // event receiver at the host's capture edge, which calls the bench's event_done

  logic [31:0] event_words [36];
  logic [15:0] high_beat;
  int event_beats = 0;
  int event_length = 0;
  int event_count = 0;

  always @(negedge out_clk) begin
    if (core_rst_n && out_valid === 1'b1) begin
      if (event_beats % 2 == 0)
        high_beat = out_data;
      else if (event_beats < 72)
        event_words[event_beats / 2] = {high_beat, out_data};
      event_beats++;
      if (event_beats == 2)
        event_length = 2 * (4 + 8 * int'(event_words[0][23:21]));
      if (event_beats >= 2 && event_beats == event_length) begin
        event_done();
        event_beats = 0;
      end
    end else if (core_rst_n && event_beats != 0) begin
      fail($sformatf("out_valid fell after %0d beats inside an event", event_beats));
      event_beats = 0;
    end
  end
