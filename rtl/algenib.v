module algenib (
  input  wire        lane0_clk,
  input  wire        lane0_frame,
  input  wire [7:0]  lane0_data,

  input  wire        lane1_clk,
  input  wire        lane1_frame,
  input  wire [7:0]  lane1_data,

  input  wire        lane2_clk,
  input  wire        lane2_frame,
  input  wire [7:0]  lane2_data,

  input  wire        lane3_clk,
  input  wire        lane3_frame,
  input  wire [7:0]  lane3_data,

  output wire        out_clk,
  output wire        out_valid,
  output wire [15:0] out_data,

  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        lane_rst_n,
  input  wire        ring_rst_n,

  input  wire        ring_clk,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  wire       lane0_clock;
  wire       lane0_frame_core;
  wire [7:0] lane0_data_core;

  wire       lane1_clock;
  wire       lane1_frame_core;
  wire [7:0] lane1_data_core;

  wire       lane2_clock;
  wire       lane2_frame_core;
  wire [7:0] lane2_data_core;

  wire       lane3_clock;
  wire       lane3_frame_core;
  wire [7:0] lane3_data_core;

  wire        tx_clk;
  wire        out_clock;
  wire        out_valid_core;
  wire [15:0] out_data_core;

  // south edge, lane 0
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_lane0_iovdd ();

  pad_in u_pad_lane0_data0 (
    .pad  (lane0_data[0]),
    .core (lane0_data_core[0])
  );

  pad_in u_pad_lane0_data1 (
    .pad  (lane0_data[1]),
    .core (lane0_data_core[1])
  );

  pad_in u_pad_lane0_data2 (
    .pad  (lane0_data[2]),
    .core (lane0_data_core[2])
  );

  pad_in u_pad_lane0_data3 (
    .pad  (lane0_data[3]),
    .core (lane0_data_core[3])
  );

  pad_in u_pad_lane0_clk (
    .pad  (lane0_clk),
    .core (lane0_clock)
  );

  pad_in u_pad_lane0_data4 (
    .pad  (lane0_data[4]),
    .core (lane0_data_core[4])
  );

  pad_in u_pad_lane0_data5 (
    .pad  (lane0_data[5]),
    .core (lane0_data_core[5])
  );

  pad_in u_pad_lane0_data6 (
    .pad  (lane0_data[6]),
    .core (lane0_data_core[6])
  );

  pad_in u_pad_lane0_data7 (
    .pad  (lane0_data[7]),
    .core (lane0_data_core[7])
  );

  pad_in u_pad_lane0_frame (
    .pad  (lane0_frame),
    .core (lane0_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_lane0_iovss ();

  // south edge, lane 1
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_lane1_iovdd ();

  pad_in u_pad_lane1_data0 (
    .pad  (lane1_data[0]),
    .core (lane1_data_core[0])
  );

  pad_in u_pad_lane1_data1 (
    .pad  (lane1_data[1]),
    .core (lane1_data_core[1])
  );

  pad_in u_pad_lane1_data2 (
    .pad  (lane1_data[2]),
    .core (lane1_data_core[2])
  );

  pad_in u_pad_lane1_data3 (
    .pad  (lane1_data[3]),
    .core (lane1_data_core[3])
  );

  pad_in u_pad_lane1_clk (
    .pad  (lane1_clk),
    .core (lane1_clock)
  );

  pad_in u_pad_lane1_data4 (
    .pad  (lane1_data[4]),
    .core (lane1_data_core[4])
  );

  pad_in u_pad_lane1_data5 (
    .pad  (lane1_data[5]),
    .core (lane1_data_core[5])
  );

  pad_in u_pad_lane1_data6 (
    .pad  (lane1_data[6]),
    .core (lane1_data_core[6])
  );

  pad_in u_pad_lane1_data7 (
    .pad  (lane1_data[7]),
    .core (lane1_data_core[7])
  );

  pad_in u_pad_lane1_frame (
    .pad  (lane1_frame),
    .core (lane1_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_lane1_iovss ();

  // south edge, output bus
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_output_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_output_iovss0 ();

  pad_out_bus u_pad_out_clk (
    .core (out_clock),
    .pad  (out_clk)
  );

  pad_out_bus u_pad_out_valid (
    .core (out_valid_core),
    .pad  (out_valid)
  );

  pad_out_bus u_pad_out_data0 (
    .core (out_data_core[0]),
    .pad  (out_data[0])
  );

  pad_out_bus u_pad_out_data1 (
    .core (out_data_core[1]),
    .pad  (out_data[1])
  );

  pad_out_bus u_pad_out_data2 (
    .core (out_data_core[2]),
    .pad  (out_data[2])
  );

  pad_out_bus u_pad_out_data3 (
    .core (out_data_core[3]),
    .pad  (out_data[3])
  );

  pad_out_bus u_pad_out_data4 (
    .core (out_data_core[4]),
    .pad  (out_data[4])
  );

  pad_out_bus u_pad_out_data5 (
    .core (out_data_core[5]),
    .pad  (out_data[5])
  );

  pad_out_bus u_pad_out_data6 (
    .core (out_data_core[6]),
    .pad  (out_data[6])
  );

  pad_out_bus u_pad_out_data7 (
    .core (out_data_core[7]),
    .pad  (out_data[7])
  );

  pad_out_bus u_pad_out_data8 (
    .core (out_data_core[8]),
    .pad  (out_data[8])
  );

  pad_out_bus u_pad_out_data9 (
    .core (out_data_core[9]),
    .pad  (out_data[9])
  );

  pad_out_bus u_pad_out_data10 (
    .core (out_data_core[10]),
    .pad  (out_data[10])
  );

  pad_out_bus u_pad_out_data11 (
    .core (out_data_core[11]),
    .pad  (out_data[11])
  );

  pad_out_bus u_pad_out_data12 (
    .core (out_data_core[12]),
    .pad  (out_data[12])
  );

  pad_out_bus u_pad_out_data13 (
    .core (out_data_core[13]),
    .pad  (out_data[13])
  );

  pad_out_bus u_pad_out_data14 (
    .core (out_data_core[14]),
    .pad  (out_data[14])
  );

  pad_out_bus u_pad_out_data15 (
    .core (out_data_core[15]),
    .pad  (out_data[15])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_output_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_output_iovss1 ();

  // south edge, lane 2
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_lane2_iovdd ();

  pad_in u_pad_lane2_data0 (
    .pad  (lane2_data[0]),
    .core (lane2_data_core[0])
  );

  pad_in u_pad_lane2_data1 (
    .pad  (lane2_data[1]),
    .core (lane2_data_core[1])
  );

  pad_in u_pad_lane2_data2 (
    .pad  (lane2_data[2]),
    .core (lane2_data_core[2])
  );

  pad_in u_pad_lane2_data3 (
    .pad  (lane2_data[3]),
    .core (lane2_data_core[3])
  );

  pad_in u_pad_lane2_clk (
    .pad  (lane2_clk),
    .core (lane2_clock)
  );

  pad_in u_pad_lane2_data4 (
    .pad  (lane2_data[4]),
    .core (lane2_data_core[4])
  );

  pad_in u_pad_lane2_data5 (
    .pad  (lane2_data[5]),
    .core (lane2_data_core[5])
  );

  pad_in u_pad_lane2_data6 (
    .pad  (lane2_data[6]),
    .core (lane2_data_core[6])
  );

  pad_in u_pad_lane2_data7 (
    .pad  (lane2_data[7]),
    .core (lane2_data_core[7])
  );

  pad_in u_pad_lane2_frame (
    .pad  (lane2_frame),
    .core (lane2_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_lane2_iovss ();

  // south edge, lane 3
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_lane3_iovdd ();

  pad_in u_pad_lane3_data0 (
    .pad  (lane3_data[0]),
    .core (lane3_data_core[0])
  );

  pad_in u_pad_lane3_data1 (
    .pad  (lane3_data[1]),
    .core (lane3_data_core[1])
  );

  pad_in u_pad_lane3_data2 (
    .pad  (lane3_data[2]),
    .core (lane3_data_core[2])
  );

  pad_in u_pad_lane3_data3 (
    .pad  (lane3_data[3]),
    .core (lane3_data_core[3])
  );

  pad_in u_pad_lane3_clk (
    .pad  (lane3_clk),
    .core (lane3_clock)
  );

  pad_in u_pad_lane3_data4 (
    .pad  (lane3_data[4]),
    .core (lane3_data_core[4])
  );

  pad_in u_pad_lane3_data5 (
    .pad  (lane3_data[5]),
    .core (lane3_data_core[5])
  );

  pad_in u_pad_lane3_data6 (
    .pad  (lane3_data[6]),
    .core (lane3_data_core[6])
  );

  pad_in u_pad_lane3_data7 (
    .pad  (lane3_data[7]),
    .core (lane3_data_core[7])
  );

  pad_in u_pad_lane3_frame (
    .pad  (lane3_frame),
    .core (lane3_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_lane3_iovss ();

  // north edge
  wire       core_clock;
  wire       core_reset_n;
  wire       lane_reset_n;
  wire       ring_reset_n;
  wire       ring_clock;
  wire       ring_in_data_core;
  wire       ring_in_frame_core;
  wire       ring_out_data_core;
  wire       ring_out_frame_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [9:0] scan_in_core;
  wire [9:0] scan_out_core;

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clock)
  );

  pad_in u_pad_core_rst_n (
    .pad  (core_rst_n),
    .core (core_reset_n)
  );

  pad_in u_pad_lane_rst_n (
    .pad  (lane_rst_n),
    .core (lane_reset_n)
  );

  pad_in u_pad_ring_rst_n (
    .pad  (ring_rst_n),
    .core (ring_reset_n)
  );

  pad_in u_pad_ring_clk (
    .pad  (ring_clk),
    .core (ring_clock)
  );

  pad_in u_pad_ring_in_data (
    .pad  (ring_in_data),
    .core (ring_in_data_core)
  );

  pad_in u_pad_ring_in_frame (
    .pad  (ring_in_frame),
    .core (ring_in_frame_core)
  );

  pad_out u_pad_ring_out_data (
    .core (ring_out_data_core),
    .pad  (ring_out_data)
  );

  pad_out u_pad_ring_out_frame (
    .core (ring_out_frame_core),
    .pad  (ring_out_frame)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss1 ();

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in u_pad_scan_in0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  pad_in u_pad_scan_in1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  pad_in u_pad_scan_in2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  pad_in u_pad_scan_in3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  pad_in u_pad_scan_in4 (
    .pad  (scan_in[4]),
    .core (scan_in_core[4])
  );

  pad_in u_pad_scan_in5 (
    .pad  (scan_in[5]),
    .core (scan_in_core[5])
  );

  pad_in u_pad_scan_in6 (
    .pad  (scan_in[6]),
    .core (scan_in_core[6])
  );

  pad_in u_pad_scan_in7 (
    .pad  (scan_in[7]),
    .core (scan_in_core[7])
  );

  pad_in u_pad_scan_in8 (
    .pad  (scan_in[8]),
    .core (scan_in_core[8])
  );

  pad_in u_pad_scan_in9 (
    .pad  (scan_in[9]),
    .core (scan_in_core[9])
  );

  pad_out u_pad_scan_out0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  pad_out u_pad_scan_out1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  pad_out u_pad_scan_out2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  pad_out u_pad_scan_out3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  pad_out u_pad_scan_out4 (
    .core (scan_out_core[4]),
    .pad  (scan_out[4])
  );

  pad_out u_pad_scan_out5 (
    .core (scan_out_core[5]),
    .pad  (scan_out[5])
  );

  pad_out u_pad_scan_out6 (
    .core (scan_out_core[6]),
    .pad  (scan_out[6])
  );

  pad_out u_pad_scan_out7 (
    .core (scan_out_core[7]),
    .pad  (scan_out[7])
  );

  pad_out u_pad_scan_out8 (
    .core (scan_out_core[8]),
    .pad  (scan_out[8])
  );

  pad_out u_pad_scan_out9 (
    .core (scan_out_core[9]),
    .pad  (scan_out[9])
  );

  // east and west edges
  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss0 ();

  // clocks and resets
  wire       core_rst_n_top;
  wire       tx_rst_n;
  wire [3:0] channel_core_rst_n;
  wire       ring_head_rst_n;
  wire [3:0] channel_ring_rst_n;

  clock_reset_gen u_clock_reset_gen (
    .core_clk           (core_clock),
    .ring_clk           (ring_clock),
    .test_mode          (test_mode_core),
    .raw_core_rst_n     (core_reset_n),
    .raw_ring_rst_n     (ring_reset_n),
    .tx_clk             (tx_clk),
    .out_clk            (out_clock),
    .core_rst_n         (core_rst_n_top),
    .tx_rst_n           (tx_rst_n),
    .channel_core_rst_n (channel_core_rst_n),
    .ring_head_rst_n    (ring_head_rst_n),
    .channel_ring_rst_n (channel_ring_rst_n)
  );

  // register ring head
  wire        ring_head_data;
  wire        ring_head_frame;
  wire        reg_req;
  wire        reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  ring_node u_ring_head (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_head_rst_n),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n_top),
    .test_mode      (test_mode_core),
    .ring_in_data   (ring_in_data_core),
    .ring_in_frame  (ring_in_frame_core),
    .ring_out_data  (ring_head_data),
    .ring_out_frame (ring_head_frame),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  wire        count_event;
  wire        count_abort;
  wire        count_late;
  wire [2:0]  count_abort_drops;
  wire [4:0]  event_sequence;
  wire [15:0] merge_wait;
  wire [39:0] offsets;
  wire [67:0] end_offsets;
  wire [63:0] timeouts;

  top_registers u_top_registers (
    .clk               (core_clock),
    .rst_n             (core_rst_n_top),
    .test_mode         (test_mode_core),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .count_event       (count_event),
    .count_abort       (count_abort),
    .count_late        (count_late),
    .count_abort_drops (count_abort_drops),
    .event_sequence    (event_sequence),
    .merge_wait        (merge_wait),
    .offsets           (offsets),
    .end_offsets       (end_offsets),
    .timeouts          (timeouts)
  );

  // beam channels
  wire [3:0]  link_valid;
  wire [3:0]  link_ready;
  wire [3:0]  link_first;
  wire [3:0]  link_last;
  wire [63:0] link_data;
  wire [3:0]  link_pending;
  wire [4:0]  ring_data;
  wire [4:0]  ring_frame;
  wire [3:0]  core_chain_out;
  wire [3:0]  lane_chain_out;
  wire [4:0]  ring_chain;

  assign ring_data[0]  = ring_head_data;
  assign ring_frame[0] = ring_head_frame;
  assign ring_chain[0] = scan_in_core[9];

  beam_channel u_channel0 (
    .core_clk       (core_clock),
    .lane_clk       (lane0_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (channel_core_rst_n[0]),
    .lane_rst_n     (lane_reset_n),
    .ring_rst_n     (channel_ring_rst_n[0]),
    .lane_frame     (lane0_frame_core),
    .lane_data      (lane0_data_core),
    .link_valid     (link_valid[0]),
    .link_ready     (link_ready[0]),
    .link_first     (link_first[0]),
    .link_last      (link_last[0]),
    .link_data      (link_data[15:0]),
    .link_pending   (link_pending[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        ({ring_chain[0], scan_in_core[4], scan_in_core[0]}),
    .scan_out       ({ring_chain[1], lane_chain_out[0], core_chain_out[0]})
  );

  beam_channel u_channel1 (
    .core_clk       (core_clock),
    .lane_clk       (lane1_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (channel_core_rst_n[1]),
    .lane_rst_n     (lane_reset_n),
    .ring_rst_n     (channel_ring_rst_n[1]),
    .lane_frame     (lane1_frame_core),
    .lane_data      (lane1_data_core),
    .link_valid     (link_valid[1]),
    .link_ready     (link_ready[1]),
    .link_first     (link_first[1]),
    .link_last      (link_last[1]),
    .link_data      (link_data[31:16]),
    .link_pending   (link_pending[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        ({ring_chain[1], scan_in_core[5], scan_in_core[1]}),
    .scan_out       ({ring_chain[2], lane_chain_out[1], core_chain_out[1]})
  );

  beam_channel u_channel2 (
    .core_clk       (core_clock),
    .lane_clk       (lane2_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (channel_core_rst_n[2]),
    .lane_rst_n     (lane_reset_n),
    .ring_rst_n     (channel_ring_rst_n[2]),
    .lane_frame     (lane2_frame_core),
    .lane_data      (lane2_data_core),
    .link_valid     (link_valid[2]),
    .link_ready     (link_ready[2]),
    .link_first     (link_first[2]),
    .link_last      (link_last[2]),
    .link_data      (link_data[47:32]),
    .link_pending   (link_pending[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        ({ring_chain[2], scan_in_core[6], scan_in_core[2]}),
    .scan_out       ({ring_chain[3], lane_chain_out[2], core_chain_out[2]})
  );

  beam_channel u_channel3 (
    .core_clk       (core_clock),
    .lane_clk       (lane3_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (channel_core_rst_n[3]),
    .lane_rst_n     (lane_reset_n),
    .ring_rst_n     (channel_ring_rst_n[3]),
    .lane_frame     (lane3_frame_core),
    .lane_data      (lane3_data_core),
    .link_valid     (link_valid[3]),
    .link_ready     (link_ready[3]),
    .link_first     (link_first[3]),
    .link_last      (link_last[3]),
    .link_data      (link_data[63:48]),
    .link_pending   (link_pending[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        ({ring_chain[3], scan_in_core[7], scan_in_core[3]}),
    .scan_out       ({ring_chain[4], lane_chain_out[3], core_chain_out[3]})
  );

  assign ring_out_data_core  = ring_data[4];
  assign ring_out_frame_core = ring_frame[4];

  // scan outputs; the flow inserts the top's own core chain on scan_out[8]
  assign scan_out_core[3:0] = core_chain_out;
  assign scan_out_core[7:4] = lane_chain_out;
  assign scan_out_core[8]   = 1'b0;
  assign scan_out_core[9]   = ring_chain[4];

  // link receivers
  wire [15:0]  cycle_count;
  wire [3:0]   head_valid;
  wire [159:0] head_time;
  wire [159:0] head_end;
  wire [3:0]   head_unresolved;
  wire [3:0]   head_doublet;
  wire [63:0]  head_amplitude;
  wire [3:0]   head_timed_out;
  wire [3:0]   blocking;
  wire [3:0]   release_head;
  wire [3:0]   area_valid;
  wire [127:0] area_data;
  wire [3:0]   area_last;

  cycle_counter u_cycle_counter (
    .clk   (core_clock),
    .rst_n (core_rst_n_top),
    .count (cycle_count)
  );

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_link
      link_receiver u_link_receiver (
        .clk             (core_clock),
        .rst_n           (core_rst_n_top),
        .test_mode       (test_mode_core),
        .link_valid      (link_valid[k]),
        .link_ready      (link_ready[k]),
        .link_data       (link_data[16 * k +: 16]),
        .link_pending    (link_pending[k]),
        .cycle_count     (cycle_count),
        .offset          (offsets[10 * k +: 10]),
        .end_offset      (end_offsets[17 * k +: 17]),
        .timeout         (timeouts[16 * k +: 16]),
        .head_valid      (head_valid[k]),
        .head_time       (head_time[40 * k +: 40]),
        .head_end        (head_end[40 * k +: 40]),
        .head_unresolved (head_unresolved[k]),
        .head_doublet    (head_doublet[k]),
        .head_amplitude  (head_amplitude[16 * k +: 16]),
        .head_timed_out  (head_timed_out[k]),
        .blocking        (blocking[k]),
        .release_head    (release_head[k]),
        .area_valid      (area_valid[k]),
        .area_data       (area_data[32 * k +: 32]),
        .area_last       (area_last[k])
      );
    end
  endgenerate

  // merge, resolver and emitter
  wire        room;
  wire        emitter_idle;
  wire        pulse_done;
  wire        in_flight;
  wire        merge_holding;
  wire        pulse_valid;
  wire [1:0]  pulse_beam;
  wire [39:0] pulse_time;
  wire [39:0] pulse_end;
  wire        pulse_unresolved;
  wire        pulse_doublet;
  wire [15:0] pulse_amplitude;
  wire        word_valid;
  wire [31:0] word_data;
  wire        word_last;

  time_order_merge u_time_order_merge (
    .clk              (core_clock),
    .rst_n            (core_rst_n_top),
    .head_valid       (head_valid),
    .head_time        (head_time),
    .head_end         (head_end),
    .head_unresolved  (head_unresolved),
    .head_doublet     (head_doublet),
    .head_amplitude   (head_amplitude),
    .head_timed_out   (head_timed_out),
    .blocking         (blocking),
    .release_head     (release_head),
    .area_valid       (area_valid),
    .area_data        (area_data),
    .area_last        (area_last),
    .room             (room),
    .emitter_idle     (emitter_idle),
    .pulse_done       (pulse_done),
    .in_flight        (in_flight),
    .holding          (merge_holding),
    .pulse_valid      (pulse_valid),
    .pulse_beam       (pulse_beam),
    .pulse_time       (pulse_time),
    .pulse_end        (pulse_end),
    .pulse_unresolved (pulse_unresolved),
    .pulse_doublet    (pulse_doublet),
    .pulse_amplitude  (pulse_amplitude),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last)
  );

  wire        command_valid;
  wire        command_commit;
  wire        command_rewind;
  wire [1:0]  command_action;
  wire [1:0]  command_beam;
  wire [39:0] command_time;
  wire        command_unresolved;
  wire        command_doublet;
  wire [15:0] command_amplitude;

  coincidence_resolver u_coincidence_resolver (
    .clk                (core_clock),
    .rst_n              (core_rst_n_top),
    .merge_wait         (merge_wait),
    .in_flight          (in_flight),
    .holding            (merge_holding),
    .pulse_valid        (pulse_valid),
    .pulse_beam         (pulse_beam),
    .pulse_time         (pulse_time),
    .pulse_end          (pulse_end),
    .pulse_unresolved   (pulse_unresolved),
    .pulse_doublet      (pulse_doublet),
    .pulse_amplitude    (pulse_amplitude),
    .command_valid      (command_valid),
    .command_commit     (command_commit),
    .command_rewind     (command_rewind),
    .command_action     (command_action),
    .command_beam       (command_beam),
    .command_time       (command_time),
    .command_unresolved (command_unresolved),
    .command_doublet    (command_doublet),
    .command_amplitude  (command_amplitude),
    .count_event        (count_event),
    .count_abort        (count_abort),
    .count_late         (count_late),
    .count_abort_drops  (count_abort_drops)
  );

  wire [9:0]  read_pointer;
  wire [9:0]  commit_pointer;
  wire        fifo_write_enable;
  wire [8:0]  fifo_write_address;
  wire [31:0] fifo_write_data;
  wire        fifo_read_enable;
  wire [8:0]  fifo_read_address;
  wire [31:0] fifo_read_data;

  record_emitter u_record_emitter (
    .clk                (core_clock),
    .rst_n              (core_rst_n_top),
    .test_mode          (test_mode_core),
    .command_valid      (command_valid),
    .command_commit     (command_commit),
    .command_rewind     (command_rewind),
    .command_action     (command_action),
    .command_beam       (command_beam),
    .command_time       (command_time),
    .command_unresolved (command_unresolved),
    .command_doublet    (command_doublet),
    .command_amplitude  (command_amplitude),
    .event_sequence     (event_sequence),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .read_pointer       (read_pointer),
    .write_enable       (fifo_write_enable),
    .write_address      (fifo_write_address),
    .write_data         (fifo_write_data),
    .commit_pointer     (commit_pointer),
    .room               (room),
    .idle               (emitter_idle),
    .pulse_done         (pulse_done)
  );

  // output FIFO and port
  output_fifo u_output_fifo (
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (tx_clk),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  output_port u_output_port (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .commit_pointer (commit_pointer),
    .read_pointer   (read_pointer),
    .read_enable    (fifo_read_enable),
    .read_address   (fifo_read_address),
    .read_data      (fifo_read_data),
    .out_valid      (out_valid_core),
    .out_data       (out_data_core)
  );

endmodule
