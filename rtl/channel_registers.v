module channel_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         store_req,
  output reg         store_write,
  output reg  [7:0]  store_addr,
  output reg  [63:0] store_wdata,
  input  wire        store_ack,
  input  wire [63:0] store_rdata,
  input  wire        lane_in_reset,
  input  wire [3:0]  records_held,
  input  wire [3:0]  records_added,
  input  wire [3:0]  crc_drops_added,
  input  wire [3:0]  full_drops_added,
  input  wire        count_pulse,
  input  wire        count_unresolved
);

  localparam [15:0] ADDR_STATUS     = 16'h0200;
  localparam [15:0] ADDR_CRC_ERRORS = 16'h0210;
  localparam [15:0] ADDR_FULL_DROPS = 16'h0211;
  localparam [15:0] ADDR_RECORDS    = 16'h0212;
  localparam [15:0] ADDR_PULSES     = 16'h0213;
  localparam [15:0] ADDR_UNRESOLVED = 16'h0214;

  // counters
  reg [31:0] crc_errors;
  reg [31:0] full_drops;
  reg [31:0] records;
  reg [31:0] pulses;
  reg [31:0] unresolved;

  wire counter_clk;
  wire counter_step = (records_added != 4'd0) || (crc_drops_added != 4'd0) || (full_drops_added != 4'd0) || count_pulse || count_unresolved;

  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_step || !rst_n),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (!rst_n) begin
      crc_errors <= 32'd0;
      full_drops <= 32'd0;
      records    <= 32'd0;
      pulses     <= 32'd0;
      unresolved <= 32'd0;
    end else begin
      crc_errors <= crc_errors + {28'd0, crc_drops_added};
      full_drops <= full_drops + {28'd0, full_drops_added};
      records    <= records + {28'd0, records_added};
      pulses     <= pulses + {31'd0, count_pulse};
      unresolved <= unresolved + {31'd0, count_unresolved};
    end
  end

  // decode
  wire template_access = (reg_addr[15:9] == 7'd0);
  wire low_half_write = template_access & reg_write & ~reg_addr[0];
  wire store_access = reg_req & template_access & ~low_half_write;

  reg [31:0] register_value;

  always @(*) begin
    case (reg_addr)
      ADDR_STATUS:     register_value = {27'd0, records_held, lane_in_reset};
      ADDR_CRC_ERRORS: register_value = crc_errors;
      ADDR_FULL_DROPS: register_value = full_drops;
      ADDR_RECORDS:    register_value = records;
      ADDR_PULSES:     register_value = pulses;
      ADDR_UNRESOLVED: register_value = unresolved;
      default:         register_value = 32'd0;
    endcase
  end

  // template staging of the low half
  reg [31:0] template_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      template_low <= 32'd0;
    end else if (reg_req && low_half_write) begin
      template_low <= reg_wdata;
    end
  end

  // store access
  reg store_wait;
  reg store_half;

  wire access_clk;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (reg_req || store_wait),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      store_req  <= 1'b0;
      store_wait <= 1'b0;
    end else begin
      store_req  <= store_access;
      store_wait <= store_access | (store_wait & ~store_ack);
    end
  end

  always @(posedge access_clk) begin
    if (store_access) begin
      store_write <= reg_write;
      store_addr  <= reg_addr[8:1];
      store_wdata <= {reg_wdata, template_low};
      store_half  <= reg_addr[0];
    end
  end

  // reply
  always @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (reg_req & ~store_access) | (store_wait & store_ack);
    end
  end

  always @(posedge access_clk) begin
    if (store_wait) begin
      reg_rdata <= store_half ? store_rdata[63:32] : store_rdata[31:0];
    end else if (reg_req) begin
      reg_rdata <= template_access ? 32'd0 : register_value;
    end
  end

endmodule
