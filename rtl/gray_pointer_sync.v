module gray_pointer_sync #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] gray_in,
  output wire [WIDTH-1:0] binary_out
);

  wire [WIDTH-1:0] gray_sync;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      sync_cell u_sync (
        .clk (clk),
        .d   (gray_in[bit_index]),
        .q   (gray_sync[bit_index])
      );
    end
  endgenerate

  // gray to binary
  assign binary_out[WIDTH-1] = gray_sync[WIDTH-1];

  generate
    for (bit_index = WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1) begin : g_binary
      assign binary_out[bit_index] = binary_out[bit_index + 1] ^ gray_sync[bit_index];
    end
  endgenerate

endmodule
