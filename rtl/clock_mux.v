module clock_mux (
  input  wire select,
  input  wire clock_0,
  input  wire clock_1,
  output wire clock
);

  sg13g2_mux2_2 u_cell (
    .A0 (clock_0),
    .A1 (clock_1),
    .S  (select),
    .X  (clock)
  );

endmodule
