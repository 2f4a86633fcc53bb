`timescale 1ns/1ps

module scan_shift_beam_channel_tb;

  localparam real PERIOD = 50.0;
  localparam int CHAINS = 3;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire link_valid;
  wire link_first;
  wire link_last;
  wire link_pending;
  wire [15:0] link_data;
  wire ring_out_data;
  wire ring_out_frame;

  beam_channel dut (
    .core_clk       (core_clk),
    .lane_clk       (lane_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .lane_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .lane_frame     (1'b0),
    .lane_data      (8'd0),
    .link_valid     (link_valid),
    .link_ready     (1'b0),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_pending   (link_pending),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift groups: one clock each
  localparam logic [CHAINS-1:0] GROUP_CHAINS [3] = '{3'b001, 3'b010, 3'b100};

  task automatic pulse_clock(input int group, input logic level);
    case (group)
      0: core_clk = level;
      1: lane_clk = level;
      2: ring_clk = level;
      default: ;
    endcase
  endtask

  `include "scan_shift_engine.svh"

endmodule
