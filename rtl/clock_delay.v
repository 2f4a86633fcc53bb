module clock_delay (
  input  wire clock_in,
  output wire clock_out
);

  sg13g2_dlygate4sd2_1 u_cell (
    .A (clock_in),
    .X (clock_out)
  );

endmodule
