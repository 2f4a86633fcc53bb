  // scan_in is launched either 10 ns after the rising edge, as the shift constraints allow, or
  // 5 ns after the falling edge; the late launch lets a leading falling-edge flop take its bit
  // one cycle later, so the chain depth must then equal its flop count
  localparam int DRIVES [2] = '{10, 30};
  localparam int SAMPLE = 40;
  localparam logic [31:0] MARKER = 32'hF00F_3CA5;

  int cycles [$size(GROUP_CHAINS)];
  int seed = 1;
  string plusarg;
  int found;
  string bits_in [CHAINS];
  string bits_out [CHAINS];

  task automatic drive_bits(input int group, input int cycle);
    logic value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (GROUP_CHAINS[group][chain]) begin
        value = cycle < 32 ? MARKER[31 - cycle] : 1'($urandom_range(0, 1));
        scan_in[chain] = value;
        bits_in[chain] = {bits_in[chain], value ? "1" : "0"};
      end
    end
  endtask

  task automatic sample_bits(input int group);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (GROUP_CHAINS[group][chain]) begin
        case (scan_out[chain])
          1'b0: bits_out[chain] = {bits_out[chain], "0"};
          1'b1: bits_out[chain] = {bits_out[chain], "1"};
          default: bits_out[chain] = {bits_out[chain], "x"};
        endcase
      end
    end
  endtask

  initial begin
    foreach (cycles[group]) begin
      plusarg = $sformatf("cycles%0d=%%d", group);
      found = $value$plusargs(plusarg, cycles[group]);
      if (found == 0 || cycles[group] <= 0) begin
        $display("SHIFT ERROR no +cycles%0d", group);
        $finish;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(PERIOD);

    // each clock alone shifts its own chains, so a flop of another clock on a chain shows
    foreach (DRIVES[pass]) begin
      for (int group = 0; group < $size(GROUP_CHAINS); group++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits_in[chain] = "";
          bits_out[chain] = "";
        end

        for (int cycle = 0; cycle < cycles[group]; cycle++) begin
          pulse_clock(group, 1'b1);
          if (DRIVES[pass] < PERIOD / 2) begin
            #(DRIVES[pass]);
            drive_bits(group, cycle);
            #(PERIOD / 2 - DRIVES[pass]);
            pulse_clock(group, 1'b0);
          end else begin
            #(PERIOD / 2);
            pulse_clock(group, 1'b0);
            #(DRIVES[pass] - PERIOD / 2);
            drive_bits(group, cycle);
          end
          #(SAMPLE - (DRIVES[pass] > PERIOD / 2 ? DRIVES[pass] : PERIOD / 2));
          sample_bits(group);
          #(PERIOD - SAMPLE);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
          if (GROUP_CHAINS[group][chain]) begin
            $display("SHIFT drive=%0d chain=%0d in=%s", DRIVES[pass], chain, bits_in[chain]);
            $display("SHIFT drive=%0d chain=%0d out=%s", DRIVES[pass], chain, bits_out[chain]);
          end
        end
        #(PERIOD);
      end
    end

    $display("SHIFT DONE");
    $finish;
  end
