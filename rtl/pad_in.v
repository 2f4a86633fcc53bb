module pad_in (
  input  wire pad,
  output wire core
);

  // the pin reaches the kit cell's inout pad pin through a net of its own, because
  // an input port tied straight to an inout is an error (ASSIGNIN) in Verilator
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
