module clock_reset_gen (
  input  wire       core_clk,
  input  wire       ring_clk,
  input  wire       test_mode,
  input  wire       raw_core_rst_n,
  input  wire       raw_ring_rst_n,
  output wire       tx_clk,
  output wire       out_clk,
  output wire       core_rst_n,
  output wire       tx_rst_n,
  output wire [3:0] channel_core_rst_n,
  output wire       ring_head_rst_n,
  output wire [3:0] channel_ring_rst_n
);

  // core reset pipeline
  wire synced_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .raw_rst_n (raw_core_rst_n),
    .rst_n     (synced_core_rst_n)
  );

  reg [5:0] core_reset_delay;
  reg       core_rst_n_q;
  reg [3:0] channel_core_rst_n_q;
  reg       divider_rst_n_q;
  reg       tx_rst_n_q;

  always @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[4:0], synced_core_rst_n};
  end

  // equal depth to the top and the four channels, so all cycle counters agree
  always @(posedge core_clk) begin
    core_rst_n_q         <= core_reset_delay[1];
    channel_core_rst_n_q <= {4{core_reset_delay[1]}};
  end

  // the divider is reset five cycles after the tx_clk registers and released five
  // cycles before them, so tx_clk keeps running while those registers take their reset
  always @(posedge core_clk) begin
    divider_rst_n_q <= core_reset_delay[0] | core_reset_delay[5];
    tx_rst_n_q      <= core_reset_delay[0] & core_reset_delay[5];
  end

  assign core_rst_n         = core_rst_n_q;
  assign channel_core_rst_n = channel_core_rst_n_q;
  assign tx_rst_n           = tx_rst_n_q;

  // tx_clk divider
  reg divider;

  always @(posedge core_clk) begin
    if (!divider_rst_n_q)
      divider <= 1'b0;
    else
      divider <= ~divider;
  end

  clock_mux u_tx_clock_mux (
    .select  (test_mode),
    .clock_0 (divider),
    .clock_1 (core_clk),
    .clock   (tx_clk)
  );

  // out_data and out_valid leave tx_clk registers, so out_clk is tx_clk delayed by one
  // cell matched to a register's clock-to-output. A copy of the divider on core_clk
  // would miss the clock mux and the tx_clk tree that the data registers see.
  clock_delay u_out_clock_delay (
    .clock_in  (tx_clk),
    .clock_out (out_clk)
  );

  // ring reset pipeline, one stage for each node
  wire synced_ring_rst_n;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .raw_rst_n (raw_ring_rst_n),
    .rst_n     (synced_ring_rst_n)
  );

  reg [4:0] ring_reset_stage;

  always @(posedge ring_clk) begin
    ring_reset_stage <= {ring_reset_stage[3:0], synced_ring_rst_n};
  end

  assign ring_head_rst_n    = ring_reset_stage[0];
  assign channel_ring_rst_n = ring_reset_stage[4:1];

endmodule
