module record_processor #(
  parameter MAC_LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [3:0]  commit_ptr,
  output wire [3:0]  release_ptr,
  input  wire        flush_req,
  output wire        flush_ack,
  output wire        pb_read,
  output wire [8:0]  pb_addr,
  input  wire [15:0] pb_data,
  input  wire        store_req,
  input  wire        store_write,
  input  wire [7:0]  store_addr,
  input  wire [63:0] store_wdata,
  output wire        store_ack,
  output wire [63:0] store_rdata,
  output wire        link_valid,
  input  wire        link_ready,
  output wire        link_first,
  output wire        link_last,
  output wire [15:0] link_data,
  output wire        link_pending,
  output wire        count_pulse,
  output wire        count_unresolved
);

  // the link sender's queue entries and the splitter's credits; a credit returns five
  // cycles after its beat's issue, so more than five keep one beat a cycle
  localparam QUEUE_DEPTH = 8;

  reg [15:0]  cycle_count;
  reg [3:0]   seen_ptr;
  reg [127:0] commit_stamp;
  reg         flush_clear;
  reg         flush_empty;

  wire [2:0]  load_slot;
  wire [1:0]  bank_ready;
  wire        bank_start;
  wire        bank_start_index;
  wire        bank_free;
  wire        bank_free_index;
  wire [1:0]  bank_rotate;
  wire [32*MAC_LANES-1:0] bank_window;
  wire [5:0]  bank_class;
  wire [79:0] bank_time;
  wire [5:0]  bank_slot;
  wire [31:0] bank_commit_count;
  wire        area_req;
  wire [2:0]  area_slot;
  wire        area_valid;
  wire [15:0] area_data;
  wire        record_done;
  wire        correlator_read;
  wire [7:0]  correlator_addr;
  wire        splitter_read;
  wire [7:0]  splitter_addr;
  wire        splitter_grant;
  wire [63:0] store_data;
  wire        params_load;
  wire        stream_valid;
  wire [37:0] stream_value;
  wire [3:0]  stream_shift;
  wire        stream_bank;
  wire        pulse_busy;
  wire        beat_valid;
  wire [15:0] beat_data;
  wire        beat_first;
  wire        beat_last;
  wire        beat_record_end;
  wire        beat_taken;
  wire        link_idle;

  // commit counts: every slot that commit_ptr passes takes the current count; the loader
  // follows seen_ptr, one cycle behind, so that it reads the stamp after it is written
  wire [3:0] commit_new = commit_ptr - seen_ptr;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      seen_ptr <= 4'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      seen_ptr <= commit_ptr;
    end
  end

  wire stamp_clk;

  clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (commit_new != 4'd0),
    .test_mode (test_mode),
    .gated_clk (stamp_clk)
  );

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : stamp
      localparam [2:0] SLOT = i;
      wire       [2:0] offset = SLOT - seen_ptr[2:0];

      always @(posedge stamp_clk) begin
        if ({1'b0, offset} < commit_new) begin
          commit_stamp[16*i +: 16] <= cycle_count;
        end
      end
    end
  endgenerate

  // flush: new work stops at once, state clears once no pulse is half issued
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_clear <= 1'b0;
      flush_empty <= 1'b0;
    end else begin
      flush_clear <= flush_req && !pulse_busy;
      flush_empty <= flush_req && flush_clear && link_idle && (release_ptr == commit_ptr);
    end
  end

  assign flush_ack = flush_req && flush_empty;

  window_loader #(
    .MAC_LANES (MAC_LANES)
  ) u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .hold              (flush_req),
    .clear             (flush_clear),
    .commit_ptr        (seen_ptr),
    .release_ptr       (release_ptr),
    .load_slot         (load_slot),
    .load_commit_count (commit_stamp[16*load_slot +: 16]),
    .pb_read           (pb_read),
    .pb_addr           (pb_addr),
    .pb_data           (pb_data),
    .bank_ready        (bank_ready),
    .bank_start        (bank_start),
    .bank_start_index  (bank_start_index),
    .bank_free         (bank_free),
    .bank_free_index   (bank_free_index),
    .bank_rotate       (bank_rotate),
    .bank_window       (bank_window),
    .bank_class        (bank_class),
    .bank_time         (bank_time),
    .bank_slot         (bank_slot),
    .bank_commit_count (bank_commit_count),
    .area_req          (area_req),
    .area_slot         (area_slot),
    .area_valid        (area_valid),
    .area_data         (area_data)
  );

  template_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .correlator_read (correlator_read),
    .correlator_addr (correlator_addr),
    .splitter_read   (splitter_read),
    .splitter_addr   (splitter_addr),
    .splitter_grant  (splitter_grant),
    .store_req       (store_req),
    .store_write     (store_write),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_ack       (store_ack),
    .store_rdata     (store_rdata),
    .read_data       (store_data)
  );

  template_correlator #(
    .MAC_LANES (MAC_LANES)
  ) u_correlator (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .hold             (flush_req),
    .clear            (flush_clear),
    .bank_ready       (bank_ready),
    .bank_class       (bank_class),
    .bank_window      (bank_window),
    .bank_start       (bank_start),
    .bank_start_index (bank_start_index),
    .bank_rotate      (bank_rotate),
    .record_done      (record_done),
    .store_read       (correlator_read),
    .store_addr       (correlator_addr),
    .store_data       (store_data),
    .params_load      (params_load),
    .stream_valid     (stream_valid),
    .stream_value     (stream_value),
    .stream_shift     (stream_shift),
    .stream_bank      (stream_bank)
  );

  doublet_splitter #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .hold              (flush_req),
    .clear             (flush_clear),
    .pulse_busy        (pulse_busy),
    .stream_valid      (stream_valid),
    .stream_value      (stream_value),
    .stream_shift      (stream_shift),
    .stream_bank       (stream_bank),
    .params_load       (params_load),
    .store_data        (store_data),
    .bank_class        (bank_class),
    .bank_time         (bank_time),
    .bank_slot         (bank_slot),
    .bank_commit_count (bank_commit_count),
    .bank_free         (bank_free),
    .bank_free_index   (bank_free_index),
    .record_done       (record_done),
    .coefficient_read  (splitter_read),
    .coefficient_addr  (splitter_addr),
    .coefficient_grant (splitter_grant),
    .area_req          (area_req),
    .area_slot         (area_slot),
    .area_valid        (area_valid),
    .area_data         (area_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_record_end   (beat_record_end),
    .beat_taken        (beat_taken)
  );

  link_sender #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sender (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .flush_req        (flush_req),
    .clear            (flush_clear),
    .commit_ptr       (commit_ptr),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_record_end  (beat_record_end),
    .beat_taken       (beat_taken),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_first       (link_first),
    .link_last        (link_last),
    .link_data        (link_data),
    .link_pending     (link_pending),
    .count_pulse      (count_pulse),
    .count_unresolved (count_unresolved),
    .idle             (link_idle)
  );

endmodule
