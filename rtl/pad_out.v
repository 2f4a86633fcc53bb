module pad_out (
  input  wire core,
  output wire pad
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
