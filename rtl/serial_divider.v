module serial_divider (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        clear,
  input  wire        start,
  input  wire [15:0] numerator,
  input  wire [16:0] denominator,
  output reg         done,
  output reg  [16:0] quotient
);

  reg        running;
  reg [4:0]  count;
  reg [16:0] remainder;
  reg [16:0] divisor;
  reg        next_bit;

  // numerator * 65536 / denominator with numerator <= denominator: the quotient has 17 bits,
  // so the long division starts with the numerator's upper bits already in the remainder
  wire [17:0] shifted = {remainder, next_bit};
  wire [17:0] trial = shifted - {1'b0, divisor};
  wire        fits = !trial[17];

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && (count == 5'd0);
      if (start) begin
        running <= 1'b1;
      end else if (count == 5'd0) begin
        running <= 1'b0;
      end
    end
  end

  wire step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || running),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  // the gate opens only on start or running, so every other edge is a step
  always @(posedge step_clk) begin
    if (start) begin
      remainder <= {2'b00, numerator[15:1]};
      next_bit <= numerator[0];
      divisor <= denominator;
      count <= 5'd16;
    end else begin
      remainder <= fits ? trial[16:0] : shifted[16:0];
      next_bit <= 1'b0;
      quotient <= {quotient[15:0], fits};
      count <= count - 5'd1;
    end
  end

endmodule
