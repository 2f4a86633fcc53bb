module top_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  input  wire        count_event,
  input  wire        count_abort,
  input  wire        count_late,
  input  wire [2:0]  count_abort_drops,
  output wire [4:0]  event_sequence,

  output wire [15:0] merge_wait,
  output wire [39:0] offsets,
  output wire [67:0] end_offsets,
  output wire [63:0] timeouts
);

  localparam ADDRESS_MERGE_WAIT  = 16'h0000;
  localparam ADDRESS_WINDOW      = 16'h0001;
  localparam ADDRESS_OFFSET0     = 16'h0002;
  localparam ADDRESS_OFFSET1     = 16'h0003;
  localparam ADDRESS_OFFSET2     = 16'h0004;
  localparam ADDRESS_OFFSET3     = 16'h0005;
  localparam ADDRESS_EVENTS      = 16'h0010;
  localparam ADDRESS_ABORTS      = 16'h0011;
  localparam ADDRESS_LATE        = 16'h0012;
  localparam ADDRESS_ABORT_DROPS = 16'h0013;
  localparam ADDRESS_REVISION    = 16'h0015;

  localparam OFFSET_LIMIT = 10'd700;

  reg [15:0] merge_wait_q;
  reg [15:0] window_q;
  reg [9:0]  offset0;
  reg [9:0]  offset1;
  reg [9:0]  offset2;
  reg [9:0]  offset3;

  wire       write = reg_req & reg_write;
  wire [9:0] written_offset = (|reg_wdata[31:10] || reg_wdata[9:0] > OFFSET_LIMIT) ? OFFSET_LIMIT : reg_wdata[9:0];

  // every gate below also opens in reset, so that a gated bank takes its reset value
  wire config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write | !rst_n),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      merge_wait_q <= 16'd1024;
      window_q     <= 16'd16;
      offset0      <= 10'd0;
      offset1      <= 10'd0;
      offset2      <= 10'd0;
      offset3      <= 10'd0;
    end else if (write) begin
      case (reg_addr)
        ADDRESS_MERGE_WAIT: merge_wait_q <= reg_wdata[15:0];
        ADDRESS_WINDOW:     window_q     <= reg_wdata[15:0];
        ADDRESS_OFFSET0:    offset0      <= written_offset;
        ADDRESS_OFFSET1:    offset1      <= written_offset;
        ADDRESS_OFFSET2:    offset2      <= written_offset;
        ADDRESS_OFFSET3:    offset3      <= written_offset;
        default: ;
      endcase
    end
  end

  // counters
  reg [31:0] events;
  reg [31:0] aborts;
  reg [31:0] late;
  reg [31:0] abort_drops;

  wire counter_clk;

  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (count_event | count_abort | count_late | (|count_abort_drops) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (!rst_n) begin
      events      <= 32'd0;
      aborts      <= 32'd0;
      late        <= 32'd0;
      abort_drops <= 32'd0;
    end else begin
      if (count_event)
        events <= events + 32'd1;
      if (count_abort)
        aborts <= aborts + 32'd1;
      if (count_late)
        late <= late + 32'd1;
      abort_drops <= abort_drops + {29'd0, count_abort_drops};
    end
  end

  // count_event comes with the commit, so the emitter takes the count of the earlier events
  assign event_sequence = events[4:0];

  // read data, acknowledged one cycle after the request
  reg        ack_q;
  reg [31:0] rdata_q;
  wire       rdata_clk;

  always @(posedge clk) begin
    if (!rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= reg_req;
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (reg_req | !rst_n),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  // out of reset the gate opens only on a request
  always @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      case (reg_addr)
        ADDRESS_MERGE_WAIT:  rdata_q <= {16'd0, merge_wait_q};
        ADDRESS_WINDOW:      rdata_q <= {16'd0, window_q};
        ADDRESS_OFFSET0:     rdata_q <= {22'd0, offset0};
        ADDRESS_OFFSET1:     rdata_q <= {22'd0, offset1};
        ADDRESS_OFFSET2:     rdata_q <= {22'd0, offset2};
        ADDRESS_OFFSET3:     rdata_q <= {22'd0, offset3};
        ADDRESS_EVENTS:      rdata_q <= events;
        ADDRESS_ABORTS:      rdata_q <= aborts;
        ADDRESS_LATE:        rdata_q <= late;
        ADDRESS_ABORT_DROPS: rdata_q <= abort_drops;
        ADDRESS_REVISION:    rdata_q <= 32'd1;
        default:             rdata_q <= 32'd0;
      endcase
    end
  end

  // per-beam timeout and window end offset, three stages from the registers
  reg [9:0]  smallest_low;
  reg [9:0]  smallest_high;
  reg [9:0]  smallest;
  reg [9:0]  spread0;
  reg [9:0]  spread1;
  reg [9:0]  spread2;
  reg [9:0]  spread3;
  reg [16:0] end_offset0;
  reg [16:0] end_offset1;
  reg [16:0] end_offset2;
  reg [16:0] end_offset3;
  reg [15:0] timeout0;
  reg [15:0] timeout1;
  reg [15:0] timeout2;
  reg [15:0] timeout3;

  wire [16:0] remaining0 = {1'b0, merge_wait_q} - {7'd0, spread0};
  wire [16:0] remaining1 = {1'b0, merge_wait_q} - {7'd0, spread1};
  wire [16:0] remaining2 = {1'b0, merge_wait_q} - {7'd0, spread2};
  wire [16:0] remaining3 = {1'b0, merge_wait_q} - {7'd0, spread3};

  always @(posedge clk) begin
    if (!rst_n) begin
      smallest_low  <= 10'd0;
      smallest_high <= 10'd0;
      smallest      <= 10'd0;
      spread0       <= 10'd0;
      spread1       <= 10'd0;
      spread2       <= 10'd0;
      spread3       <= 10'd0;
      end_offset0   <= 17'd16;
      end_offset1   <= 17'd16;
      end_offset2   <= 17'd16;
      end_offset3   <= 17'd16;
      timeout0      <= 16'd1024;
      timeout1      <= 16'd1024;
      timeout2      <= 16'd1024;
      timeout3      <= 16'd1024;
    end else begin
      smallest_low  <= (offset1 < offset0) ? offset1 : offset0;
      smallest_high <= (offset3 < offset2) ? offset3 : offset2;
      smallest      <= (smallest_high < smallest_low) ? smallest_high : smallest_low;
      spread0       <= offset0 - smallest;
      spread1       <= offset1 - smallest;
      spread2       <= offset2 - smallest;
      spread3       <= offset3 - smallest;
      end_offset0   <= {1'b0, window_q} - {7'd0, offset0};
      end_offset1   <= {1'b0, window_q} - {7'd0, offset1};
      end_offset2   <= {1'b0, window_q} - {7'd0, offset2};
      end_offset3   <= {1'b0, window_q} - {7'd0, offset3};
      timeout0      <= remaining0[16] ? 16'd0 : remaining0[15:0];
      timeout1      <= remaining1[16] ? 16'd0 : remaining1[15:0];
      timeout2      <= remaining2[16] ? 16'd0 : remaining2[15:0];
      timeout3      <= remaining3[16] ? 16'd0 : remaining3[15:0];
    end
  end

  assign reg_ack     = ack_q;
  assign reg_rdata   = rdata_q;
  assign merge_wait  = merge_wait_q;
  assign offsets     = {offset3, offset2, offset1, offset0};
  assign end_offsets = {end_offset3, end_offset2, end_offset1, end_offset0};
  assign timeouts    = {timeout3, timeout2, timeout1, timeout0};

endmodule
