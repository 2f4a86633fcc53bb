module template_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        correlator_read,
  input  wire [7:0]  correlator_addr,
  input  wire        splitter_read,
  input  wire [7:0]  splitter_addr,
  output wire        splitter_grant,
  input  wire        store_req,
  input  wire        store_write,
  input  wire [7:0]  store_addr,
  input  wire [63:0] store_wdata,
  output reg         store_ack,
  output reg  [63:0] store_rdata,
  output wire [63:0] read_data
);

  reg        ring_pending;
  reg        ring_write;
  reg [7:0]  ring_addr;
  reg [63:0] ring_wdata;
  reg        ring_done;
  reg        ring_read_done;

  wire request_clk;
  wire rdata_clk;

  // priority: correlator, then ring, then splitter
  wire ring_access = ring_pending && !correlator_read;

  assign splitter_grant = splitter_read && !correlator_read && !ring_pending;

  wire       memory_enable = correlator_read || ring_access || splitter_grant;
  wire       memory_write = ring_access && ring_write;
  wire       memory_read = memory_enable && !memory_write;
  wire [7:0] memory_addr = correlator_read ? correlator_addr : (ring_access ? ring_addr : splitter_addr);

  // ring request
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (store_req),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    ring_write <= store_write;
    ring_addr <= store_addr;
    ring_wdata <= store_wdata;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_done <= 1'b0;
      ring_read_done <= 1'b0;
      store_ack <= 1'b0;
    end else begin
      ring_pending <= store_req || (ring_pending && !ring_access);
      ring_done <= ring_access;
      ring_read_done <= ring_access && !ring_write;
      store_ack <= ring_done;
    end
  end

  // ring read data
  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (ring_read_done),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    store_rdata <= read_data;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (memory_write),
    .A_REN       (memory_read),
    .A_ADDR      (memory_addr),
    .A_DIN       (ring_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
