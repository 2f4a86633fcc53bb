module clock_buffer (
  input  wire clock_in,
  output wire clock_out
);

  sg13g2_buf_4 u_cell (
    .A (clock_in),
    .X (clock_out)
  );

endmodule
