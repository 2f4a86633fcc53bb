// proof model of sg13g2_slgcp_1: a latch open while clk is low, and an and gate
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_mode,
  output wire gated_clk
);

  reg open;

  always @(*) begin
    if (!clk)
      open = enable | test_mode;
  end

  assign gated_clk = clk & open;

endmodule
