  // lane records and ring frames, as the interface manual lays them out

  function automatic logic [15:0] crc16(input logic [15:0] words [64]);
    logic [15:0] crc = 16'hffff;
    for (int w = 0; w < 63; w++)
      for (int b = 15; b >= 0; b--) begin
        logic feedback = crc[15] ^ words[w][b];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ 16'h1021;
      end
    return crc;
  endfunction

  function automatic void build_record(output logic [15:0] words [64], input logic [2:0] width_class,
                                       input logic [39:0] timestamp, input logic [15:0] samples [32],
                                       input logic [15:0] areas [16]);
    for (int w = 0; w < 64; w++)
      words[w] = '0;
    words[0] = {13'd0, width_class};
    words[1] = {8'd0, timestamp[39:32]};
    words[2] = timestamp[31:16];
    words[3] = timestamp[15:0];
    for (int i = 0; i < 32; i++)
      words[4 + i] = samples[i];
    for (int n = 0; n < 16; n++)
      words[36 + n] = areas[n];
    words[63] = crc16(words);
  endfunction

  function automatic logic [53:0] make_frame(int hop, bit write, logic [15:0] address, logic [31:0] data);
    return {4'(hop), write, address, data, 1'b0};
  endfunction

  // class parameter word
  function automatic logic [63:0] class_word(logic [15:0] g0, logic [5:0] f0, logic [3:0] min_sep,
                                             logic [35:0] threshold);
    return {g0, 2'b00, f0, min_sep, threshold};
  endfunction

  // fit coefficients word of one separation
  function automatic logic [63:0] fit_word(logic [15:0] g11, logic [15:0] g12, logic [15:0] g22, logic [5:0] shift);
    return {g11, g12, g22, 10'd0, shift};
  endfunction
