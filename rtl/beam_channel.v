module beam_channel #(
  parameter MAC_LANES = 4
) (
  input  wire        core_clk,
  input  wire        lane_clk,
  input  wire        ring_clk,
  input  wire        core_rst_n,
  input  wire        lane_rst_n,
  input  wire        ring_rst_n,
  input  wire        lane_frame,
  input  wire [7:0]  lane_data,
  output wire        link_valid,
  input  wire        link_ready,
  output wire        link_first,
  output wire        link_last,
  output wire [15:0] link_data,
  output wire        link_pending,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [2:0]  scan_in,
  output wire [2:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 3'd0;

  // lane side
  wire        lane_side_rst_n;
  wire        buffer_write;
  wire [8:0]  buffer_write_addr;
  wire [15:0] buffer_write_data;
  wire [3:0]  commit_gray;
  wire [3:0]  crc_drop_gray;
  wire [3:0]  full_drop_gray;
  wire [3:0]  release_gray;
  wire        core_hold;
  wire        core_ack;
  wire        lane_hold;
  wire        lane_ack;

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .test_mode (test_mode),
    .raw_rst_n (lane_rst_n),
    .rst_n     (lane_side_rst_n)
  );

  lane_receiver u_lane_receiver (
    .lane_clk       (lane_clk),
    .rst_n          (lane_side_rst_n),
    .lane_frame     (lane_frame),
    .lane_data      (lane_data),
    .pb_write       (buffer_write),
    .pb_addr        (buffer_write_addr),
    .pb_data        (buffer_write_data),
    .commit_gray    (commit_gray),
    .crc_drop_gray  (crc_drop_gray),
    .full_drop_gray (full_drop_gray),
    .release_gray   (release_gray),
    .core_hold      (core_hold),
    .core_ack       (core_ack),
    .lane_hold      (lane_hold),
    .lane_ack       (lane_ack)
  );

  // pulse buffer
  wire        buffer_read;
  wire [8:0]  buffer_read_addr;
  wire [15:0] buffer_read_data;

  pulse_buffer u_pulse_buffer (
    .write_clk    (lane_clk),
    .write_enable (buffer_write),
    .write_addr   (buffer_write_addr),
    .write_data   (buffer_write_data),
    .read_clk     (core_clk),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data)
  );

  // slot pointers and drop counts into the core domain
  wire [3:0] commit_ptr;
  wire [3:0] release_ptr;
  wire       flush_req;
  wire       flush_ack;
  wire [3:0] records_added;
  wire [3:0] crc_drops_added;
  wire [3:0] full_drops_added;

  slot_crossing u_slot_crossing (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .commit_gray      (commit_gray),
    .crc_drop_gray    (crc_drop_gray),
    .full_drop_gray   (full_drop_gray),
    .lane_hold        (lane_hold),
    .lane_ack         (lane_ack),
    .release_gray     (release_gray),
    .core_hold        (core_hold),
    .core_ack         (core_ack),
    .commit_ptr       (commit_ptr),
    .release_ptr      (release_ptr),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack),
    .records_added    (records_added),
    .crc_drops_added  (crc_drops_added),
    .full_drops_added (full_drops_added)
  );

  // record processing
  wire        store_req;
  wire        store_write;
  wire [7:0]  store_addr;
  wire [63:0] store_wdata;
  wire        store_ack;
  wire [63:0] store_rdata;
  wire        count_pulse;
  wire        count_unresolved;

  record_processor #(
    .MAC_LANES (MAC_LANES)
  ) u_record_processor (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .commit_ptr       (commit_ptr),
    .release_ptr      (release_ptr),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack),
    .pb_read          (buffer_read),
    .pb_addr          (buffer_read_addr),
    .pb_data          (buffer_read_data),
    .store_req        (store_req),
    .store_write      (store_write),
    .store_addr       (store_addr),
    .store_wdata      (store_wdata),
    .store_ack        (store_ack),
    .store_rdata      (store_rdata),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_first       (link_first),
    .link_last        (link_last),
    .link_data        (link_data),
    .link_pending     (link_pending),
    .count_pulse      (count_pulse),
    .count_unresolved (count_unresolved)
  );

  // register ring
  wire        reg_req;
  wire        reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  wire [3:0] records_held = commit_ptr - release_ptr;

  channel_registers u_channel_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .store_req        (store_req),
    .store_write      (store_write),
    .store_addr       (store_addr),
    .store_wdata      (store_wdata),
    .store_ack        (store_ack),
    .store_rdata      (store_rdata),
    .lane_in_reset    (flush_req),
    .records_held     (records_held),
    .records_added    (records_added),
    .crc_drops_added  (crc_drops_added),
    .full_drops_added (full_drops_added),
    .count_pulse      (count_pulse),
    .count_unresolved (count_unresolved)
  );

endmodule
