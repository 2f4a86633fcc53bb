module cycle_counter (
  input  wire        clk,
  input  wire        rst_n,
  output wire [15:0] count
);

  reg [15:0] count_q;

  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 16'd0;
    else
      count_q <= count_q + 16'd1;
  end

  assign count = count_q;

endmodule
