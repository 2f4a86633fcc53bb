`timescale 1ns/1ps

module scan_shift_algenib_tb;

  localparam real PERIOD = 50.0;
  localparam int CHAINS = 10;

  logic core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;
  wire ring_out_data;
  wire ring_out_frame;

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
    .core_rst_n     (1'b1),
    .lane_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift groups: core_clk, each lane clock, ring_clk
  localparam logic [CHAINS-1:0] GROUP_CHAINS [6] = '{
    10'h10f,
    10'h010,
    10'h020,
    10'h040,
    10'h080,
    10'h200
  };

  task automatic pulse_clock(input int group, input logic level);
    case (group)
      0: core_clk = level;
      1, 2, 3, 4: lane_clk[group - 1] = level;
      5: ring_clk = level;
      default: ;
    endcase
  endtask

  `include "scan_shift_engine.svh"

endmodule
