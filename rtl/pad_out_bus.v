module pad_out_bus (
  input  wire core,
  output wire pad
);

  // one cell type for all 18 output-bus pads keeps their delays matched
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
