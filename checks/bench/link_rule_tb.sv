`timescale 1ns/1ps

module link_rule_tb #(
  parameter MAC_LANES = 4
);

  localparam real CORE_PERIOD = 8.695;
  localparam real LANE_PERIOD = 20.0;
  localparam real RING_PERIOD = 20.0;
  localparam int MAX_PULSES = 256;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_frame = 1'b0;
  logic [7:0] lane_data = '0;
  logic link_ready = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;
  wire link_valid;
  wire link_first;
  wire link_last;
  wire [15:0] link_data;
  wire link_pending;
  wire ring_out_data;
  wire ring_out_frame;
  wire [2:0] scan_out;

  beam_channel #(
    .MAC_LANES (MAC_LANES)
  ) dut (
    .core_clk       (core_clk),
    .lane_clk       (lane_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lane_frame     (lane_frame),
    .lane_data      (lane_data),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_pending   (link_pending),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (3'b000),
    .scan_out       (scan_out)
  );

  `include "records.svh"

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  int errors = 0;

  function automatic void fail(string message, bit show = 1'b1);
    errors++;
    if (show && errors <= 40)
      $display("error: %s (at %0.1f ns)", message, $realtime);
  endfunction

  // expected pulses in commit order

  logic [15:0] expected_beats [MAX_PULSES][21];
  bit expected_doublet [MAX_PULSES];
  int expected_count = 0;
  int received_count = 0;

  function automatic void expect_pulse(logic [2:0] flags, logic [39:0] pulse_time, logic [15:0] amplitude,
                                       logic [15:0] areas [16]);
    expected_beats[expected_count][0] = {flags, 3'd0, 2'd0, pulse_time[39:32]};
    expected_beats[expected_count][1] = pulse_time[31:16];
    expected_beats[expected_count][2] = pulse_time[15:0];
    expected_beats[expected_count][3] = amplitude;
    expected_beats[expected_count][4] = '0;
    for (int n = 0; n < 16; n++)
      expected_beats[expected_count][5 + n] = areas[n];
    expected_doublet[expected_count] = flags[1];
    expected_count++;
  endfunction

  // lane driver, each byte changing a quarter period after an edge

  logic [15:0] lane_words [$];
  bit lane_framed [$];

  initial begin
    forever begin
      logic [15:0] word;
      bit framed;
      word = '0;
      framed = 1'b0;
      if (lane_words.size() > 0) begin
        word = lane_words.pop_front();
        framed = lane_framed.pop_front();
      end
      lane_data = word[15:8];
      lane_frame = framed;
      #(LANE_PERIOD / 4.0);
      lane_clk = 1'b1;
      #(LANE_PERIOD / 4.0);
      lane_data = word[7:0];
      #(LANE_PERIOD / 4.0);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 4.0);
    end
  end

  // class 0 holds the single tap h[0] = 1, so each correlation c[s] is the sample x[s]
  logic [39:0] next_time = 40'h12_3456_0000;

  task automatic send_record(bit doublet, int serial);
    logic [15:0] samples [32];
    logic [15:0] areas [16];
    logic [15:0] words [64];
    logic [15:0] first_areas [16];
    logic [15:0] second_areas [16];
    logic [15:0] second;
    logic [31:0] ratio;

    for (int i = 0; i < 32; i++)
      samples[i] = 16'(1000 - i);
    second = 16'(2000 + 97 * serial);
    if (doublet)
      samples[15] = second;
    for (int n = 0; n < 16; n++)
      areas[n] = 16'($urandom);
    build_record(words, 3'd0, next_time, samples, areas);
    for (int w = 0; w < 64; w++) begin
      lane_words.push_back(words[w]);
      lane_framed.push_back(1'b1);
    end

    // peaks at shifts 0 and 15, fitted with the identity coefficients of separation 15
    if (doublet) begin
      ratio = (32'd1000 << 16) / (32'd1000 + 32'(second));
      for (int n = 0; n < 16; n++) begin
        first_areas[n] = 16'((32'(areas[n]) * ratio) >> 16);
        second_areas[n] = areas[n] - first_areas[n];
      end
      expect_pulse(3'b010, next_time, 16'd1000, first_areas);
      expect_pulse(3'b011, next_time + 40'd60, second, second_areas);
    end else begin
      expect_pulse(3'b000, next_time, 16'd1000, areas);
    end
    next_time = next_time + 40'd1000;
  endtask

  task automatic send_idle(int count);
    for (int i = 0; i < count; i++) begin
      lane_words.push_back('0);
      lane_framed.push_back(1'b0);
    end
  endtask

  // ring host, whose frames target the partition's node as hop 0

  logic [53:0] returned_frame;
  int returned_bits = 0;
  bit returned = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      returned_frame = {returned_frame[52:0], ring_out_data};
      returned_bits++;
    end else if (returned_bits > 0) begin
      returned = returned_bits == 54;
      returned_bits = 0;
    end
  end

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [53:0] frame = make_frame(0, 1'b1, address, data);
    for (int attempt = 0; attempt < 20; attempt++) begin
      returned = 1'b0;
      @(negedge ring_clk);
      for (int i = 53; i >= 0; i--) begin
        ring_in_frame = 1'b1;
        ring_in_data = frame[i];
        @(negedge ring_clk);
      end
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 200 && !returned; wait_cycles++)
        @(negedge ring_clk);
      if (returned && returned_frame[0])
        return;
      repeat (10) @(negedge ring_clk);
    end
    fail($sformatf("ring write of %h to %h never accepted", data, address));
  endtask

  task automatic store_write(int word, logic [63:0] value);
    ring_write(16'(2 * word), value[31:0]);
    ring_write(16'(2 * word + 1), value[63:32]);
  endtask

  // link monitor, sampled at the falling edge for the rising edge that follows

  string ready_mode = "high";
  string phase_name = "setup";
  int cycle = 0;
  bit in_pulse = 1'b0;
  bit ready_high_throughout;
  int beat = 0;
  int offer_cycle;
  int first_transfer_cycle;
  bit held = 1'b0;
  logic [18:0] held_beat;
  logic [15:0] beats [21];
  int phase_pulses = 0;
  int phase_doublets = 0;
  int phase_gaps = 0;
  int phase_long = 0;
  int phase_cycles_max = 0;

  always @(negedge core_clk) begin
    bit ready;
    bit valid;
    cycle++;

    if (!core_rst_n)
      ready = 1'b0;
    else if (ready_mode == "high")
      ready = 1'b1;
    else if (ready_mode == "alternate")
      ready = cycle[0];
    else if (ready_mode == "sparse")
      ready = (cycle % 8) != 0;
    else
      ready = ($urandom % 4) != 0;
    link_ready = ready;
    valid = link_valid === 1'b1;

    if (link_valid === 1'bx || (valid && ($isunknown(link_data) || $isunknown({link_first, link_last}))))
      fail("link outputs unknown");
    if (!core_rst_n && valid)
      fail("link_valid high in core reset");

    if (held && !(valid && {link_first, link_last, link_data} == held_beat))
      fail($sformatf("beat %0d changed while link_ready was low", beat));
    held = valid && !ready;
    held_beat = {link_first, link_last, link_data};

    if (in_pulse && !valid) begin
      phase_gaps++;
      fail($sformatf("link_valid low inside pulse %0d after beat %0d of 21 (%s, link_ready %s)", received_count,
                       beat, phase_name, ready_mode), phase_gaps <= 3);
    end

    if (!in_pulse && valid) begin
      if (!link_first)
        fail("a pulse starts without link_first");
      in_pulse = 1'b1;
      beat = 0;
      offer_cycle = cycle;
      ready_high_throughout = 1'b1;
    end

    if (in_pulse && !ready)
      ready_high_throughout = 1'b0;

    if (valid && ready) begin
      if (link_first != (beat == 0))
        fail($sformatf("link_first %b on beat %0d", link_first, beat));
      if (link_last != (beat == 20))
        fail($sformatf("link_last %b on beat %0d", link_last, beat));
      if (beat == 0)
        first_transfer_cycle = cycle;
      if (beat < 21)
        beats[beat] = link_data;
      beat++;
      if (beat == 21) begin
        in_pulse = 1'b0;
        pulse_done(cycle - first_transfer_cycle + 1);
      end
    end
  end

  task automatic pulse_done(int cycles);
    if (cycles > phase_cycles_max)
      phase_cycles_max = cycles;
    if (ready_high_throughout && cycles != 21) begin
      phase_long++;
      fail($sformatf("pulse %0d took %0d cycles with link_ready high (%s)", received_count, cycles, phase_name),
           phase_long <= 3);
    end
    if (received_count >= expected_count) begin
      fail($sformatf("pulse %0d was never sent", received_count));
    end else begin
      for (int i = 0; i < 21; i++)
        if (i != 4 && beats[i] !== expected_beats[received_count][i])
          fail($sformatf("pulse %0d beat %0d is %h, expected %h", received_count, i, beats[i],
                         expected_beats[received_count][i]));
      if (expected_doublet[received_count])
        phase_doublets++;
    end
    received_count++;
    phase_pulses++;
  endtask

  // a phase sends its records, waits for every pulse and prints what it saw

  int singlets_total = 0;
  int doublets_total = 0;

  task automatic run_phase(string name, string mode, string kinds);
    int wanted;
    int serial = 0;
    phase_name = name;
    ready_mode = mode;
    phase_pulses = 0;
    phase_doublets = 0;
    phase_gaps = 0;
    phase_long = 0;
    phase_cycles_max = 0;
    for (int i = 0; i < kinds.len(); i++) begin
      if (kinds.getc(i) == "-") begin
        send_idle(40);
      end else begin
        send_record(kinds.getc(i) == "d", serial);
        serial++;
      end
    end
    wanted = expected_count;
    for (int wait_cycles = 0; wait_cycles < 40000 && received_count < wanted; wait_cycles++)
      @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    if (received_count != wanted)
      fail($sformatf("%s: %0d of %0d pulses arrived", name, received_count, wanted));
    if (link_pending !== 1'b0 || in_pulse)
      fail($sformatf("%s: the channel did not empty", name));
    singlets_total += phase_pulses - phase_doublets;
    doublets_total += phase_doublets / 2;
    $display("MAC_LANES %0d %s: link_ready %s, %0d pulses (%0d of doublets), link_valid gaps %0d, slow pulses %0d, longest %0d cycles",
             MAC_LANES, name, mode, phase_pulses, phase_doublets, phase_gaps, phase_long, phase_cycles_max);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // resets at more than their minimum lengths
    #(3000.0);
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(3000.0);

    // class 0 with h[0] = 1, g0 = 1, f0 = 0, min_sep 15, threshold 0 and the identity fit at separation 15
    store_write(0, 64'h1);
    for (int j = 1; j < 8; j++)
      store_write(j, 64'h0);
    store_write(64 + 15, fit_word(16'd1, 16'd0, 16'd1, 6'd0));
    store_write(192, class_word(16'd1, 6'd0, 4'd15, 36'd0));

    send_idle(4);
    run_phase("single singlet", "high", "s");
    run_phase("single doublet", "high", "-d");
    run_phase("back to back", "high", "-sdsddssd");
    run_phase("alternate", "alternate", "-sdsddssd");
    run_phase("random", "random", "-sdsddssd");
    run_phase("one low in eight", "sparse", "-sdsddssd");
    run_phase("spaced", "random", "-s-d-s-d");

    if (singlets_total == 0 || doublets_total == 0)
      fail($sformatf("%0d singlets and %0d doublets seen", singlets_total, doublets_total));
    $display("MAC_LANES %0d: %0d pulses, %0d singlets, %0d doublets, %0d errors", MAC_LANES, received_count,
             singlets_total, doublets_total, errors);
    if (errors == 0)
      $display("LINK RULE PASS");
    else
      $display("LINK RULE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("error: watchdog expired");
    $display("LINK RULE FAIL");
    $finish;
  end

endmodule
