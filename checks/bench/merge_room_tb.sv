`timescale 1ns/1ps

module merge_room_tb;

  localparam int PARTICLES = 22;
  localparam int EVENTS = 2 * PARTICLES;
  localparam logic [39:0] FIRST_TIME = 40'h80_0000_1000;
  localparam int QUIET_CYCLES = 2000;
  localparam int DRAIN_LIMIT = 12000;

  `include "chip_host.svh"

  // Record i on every lane: a doublet with its first pulse at FIRST_TIME + floor(736 i / 5), one record time
  // of 147.2 core cycles later than the particle before, and its second pulse 4 (8 + i mod 3) ticks later.
  logic [15:0] record_words [PARTICLES][4][64];

  function automatic int first_shift(int particle);
    return particle % 4;
  endfunction

  function automatic int separation(int particle);
    return 8 + particle % 3;
  endfunction

  function automatic logic [39:0] pulse_time(int particle, bit second);
    return FIRST_TIME + 40'((736 * particle) / 5) + (second ? 40'(4 * separation(particle)) : 40'd0);
  endfunction

  function automatic string pulses_name(int index);
    if (index % 2 == 1)
      return $sformatf("particle %0d's second pulses", index / 2);
    return $sformatf("particle %0d's first pulses", index / 2);
  endfunction

  // areas of each pulse, split by r = floor(a1 * 65536 / (a1 + a2)) of the amplitudes 30000 and 25000
  function automatic logic [15:0] pulse_area(int particle, int beam, bit second, int area);
    longint ratio = (longint'(30000) * 65536) / (30000 + 25000);
    longint whole = longint'(record_words[particle][beam][36 + area]);
    longint first = (whole * ratio) / 65536;
    return second ? 16'(whole - first) : 16'(first);
  endfunction

  // lane drivers: unframed words until the start, then every lane's records back to back with the frame high

  bit lanes_start = 1'b0;
  int sent_words = 0;

  initial begin
    #(1.0);
    forever begin
      int record;
      bit framed;
      logic [15:0] words [4];
      record = sent_words / 64;
      framed = lanes_start && record < PARTICLES;
      for (int k = 0; k < 4; k++)
        words[k] = framed ? record_words[record][k][sent_words % 64] : 16'd0;
      for (int k = 0; k < 4; k++) begin
        lane_data[k] = words[k][15:8];
        lane_frame[k] = framed;
      end
      #(LANE_PERIOD / 4.0);
      lane_clk = 4'b1111;
      #(LANE_PERIOD / 4.0);
      for (int k = 0; k < 4; k++)
        lane_data[k] = words[k][7:0];
      #(LANE_PERIOD / 4.0);
      lane_clk = 4'b0000;
      #(LANE_PERIOD / 4.0);
      if (framed)
        sent_words++;
    end
  end

  // output activity in core cycles

  int next_expected = 0;
  int cycle = 0;
  int quiet = 0;
  int busy_cycles = 0;
  int first_busy_cycle = -1;
  int last_busy_cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    quiet = out_valid === 1'b1 ? 0 : quiet + 1;
    if (out_valid === 1'b1) begin
      if (first_busy_cycle < 0)
        first_busy_cycle = cycle;
      last_busy_cycle = cycle;
      busy_cycles++;
    end
  end

  // Each event is found by its time and must be the next one expected. Its four pulses tie in time, so
  // the merge releases them in beam order.

  task automatic event_done();
    int blocks = int'(event_words[0][23:21]);
    logic [39:0] start = {event_words[0][7:0], event_words[1]};
    string beams = "";
    string amplitudes = "";
    int expected = -1;
    for (int i = 0; i < blocks; i++) begin
      beams = {beams, $sformatf(" %0d", (event_words[0] >> (30 - 2 * i)) & 3)};
      amplitudes = {amplitudes, $sformatf(" %0d", 16'(event_words[2 + i / 2] >> (16 * (i % 2))))};
    end
    $display("event %0d: time %h, %0d blocks, beams%s, amplitudes%s, sequence %0d", event_count, start, blocks,
             beams, amplitudes, event_words[0][12:8]);

    for (int e = 0; e < EVENTS; e++) begin
      logic [39:0] due_time = pulse_time(e / 2, e % 2 == 1);
      if (due_time == start)
        expected = e;
    end
    if (event_words[0][12:8] != 5'(event_count))
      fail($sformatf("event %0d carries sequence number %0d", event_count, event_words[0][12:8]));
    if (expected < 0) begin
      fail($sformatf("event %0d has time %h, which no pulse of the schedule has", event_count, start));
    end else begin
      int particle = expected / 2;
      bit second = expected % 2 == 1;
      logic [15:0] amplitude = second ? 16'd25000 : 16'd30000;
      int previous_beam = -1;
      if (expected != next_expected)
        fail($sformatf("event %0d has the time of %s, where %s were due", event_count, pulses_name(expected),
                       pulses_name(next_expected)));
      next_expected = expected + 1;
      if (blocks != 4)
        fail($sformatf("event %0d holds %0d blocks, expected 4", event_count, blocks));
      if (event_words[0][20:17] != 4'd0)
        fail($sformatf("event %0d has unresolved flags %b", event_count, event_words[0][20:17]));
      if (event_words[0][16:13] != 4'((1 << blocks) - 1))
        fail($sformatf("event %0d has doublet flags %b", event_count, event_words[0][16:13]));
      for (int i = 0; i < blocks && i < 4; i++) begin
        int beam = int'(event_words[0] >> (30 - 2 * i)) & 3;
        logic [15:0] found = event_words[2 + i / 2] >> (16 * (i % 2));
        int wrong_areas = 0;
        if (beam <= previous_beam)
          fail($sformatf("event %0d block %0d is beam %0d, after beam %0d", event_count, i, beam, previous_beam));
        previous_beam = beam;
        if (found != amplitude)
          fail($sformatf("event %0d block %0d has amplitude %0d, expected %0d", event_count, i, found, amplitude));
        for (int j = 0; j < 8; j++)
          if (event_words[4 + 8 * i + j] != {pulse_area(particle, beam, second, 2 * j + 1),
                                               pulse_area(particle, beam, second, 2 * j)})
            wrong_areas++;
        if (wrong_areas != 0)
          fail($sformatf("event %0d block %0d has %0d area words unlike its pulse's", event_count, i, wrong_areas));
      end
    end
    event_count++;
  endtask

  task automatic expect_register(int hop, logic [15:0] address, string name, logic [31:0] expected);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value != expected) begin
      if (hop == 0)
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
      else
        fail($sformatf("channel %0d %s reads %0d, expected %0d", hop - 1, name, value, expected));
    end
  endtask

  initial begin
    logic [31:0] value;
    int seed = 1;
    int drain = 0;
    int records;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // resets at more than their minimum lengths
    #(3000.0);
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(3000.0);

    ring_write(0, 16'h0000, 32'd20);
    ring_write(0, 16'h0001, 32'd16);
    for (int beam = 0; beam < 4; beam++)
      ring_write(0, 16'(16'h0002 + beam), 32'd0);

    // class 0 in every channel: h[0] = 1, g11 = 1, g12 = 0, g22 = 1 and F = 0 at every separation,
    // g0 = 1, f0 = 0, min_sep 5 and threshold 1000
    for (int hop = 1; hop <= 4; hop++) begin
      store_write(hop, 0, 64'h1);
      for (int j = 1; j < 8; j++)
        store_write(hop, j, 64'h0);
      for (int d = 0; d < 16; d++)
        store_write(hop, 64 + d, fit_word(16'd1, 16'd0, 16'd1, 6'd0));
      store_write(hop, 192, class_word(16'd1, 6'd0, 4'd5, 36'd1000));
    end

    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 16'h0200, value);
      if (value != 32'd0)
        fail($sformatf("channel %0d STATUS reads %h before the records", hop - 1, value));
    end

    // Peaks at shifts p = i mod 4 and p + 8 + (i mod 3), the other samples below 500. The loop has a
    // variable bound, since Verilator would unroll a constant one and take seven times longer to build.
    records = 4 * PARTICLES;
    for (int record = 0; record < records; record++) begin
      int i;
      int k;
      logic [15:0] samples [32];
      logic [15:0] areas [16];
      i = record / 4;
      k = record % 4;
      for (int t = 0; t < 32; t++)
        samples[t] = 16'(120 + 7 * t + 13 * ((i + k) % 5));
      samples[first_shift(i)] = 16'd30000;
      samples[first_shift(i) + separation(i)] = 16'd25000;
      for (int n = 0; n < 16; n++)
        areas[n] = 16'($urandom);
      build_record(record_words[i][k], 3'd0, pulse_time(i, 1'b0) - 40'(4 * first_shift(i)), samples, areas);
    end

    lanes_start = 1'b1;
    wait (sent_words == 64 * PARTICLES);

    // the host keeps reading until the output has been quiet for QUIET_CYCLES
    while (quiet < QUIET_CYCLES && drain < DRAIN_LIMIT) begin
      @(posedge core_clk);
      drain++;
    end
    if (quiet < QUIET_CYCLES)
      fail($sformatf("the output was still busy %0d core cycles after the last record", DRAIN_LIMIT));
    if (event_count != EVENTS)
      fail($sformatf("%0d events came out, expected %0d", event_count, EVENTS));
    if (next_expected != EVENTS)
      fail($sformatf("the last event has the time of %s", pulses_name(next_expected - 1)));

    ring_read(0, 16'h0010, value);
    $display("EVENTS reads %0d", value);
    if (value != EVENTS)
      fail($sformatf("EVENTS reads %0d, expected %0d", value, EVENTS));
    expect_register(0, 16'h0011, "ABORTS", 0);
    expect_register(0, 16'h0012, "LATE", 0);
    expect_register(0, 16'h0013, "ABORT_DROPS", 0);
    for (int hop = 1; hop <= 4; hop++) begin
      expect_register(hop, 16'h0200, "STATUS", 0);
      expect_register(hop, 16'h0210, "CRC_ERRORS", 0);
      expect_register(hop, 16'h0211, "FULL_DROPS", 0);
      expect_register(hop, 16'h0212, "RECORDS", PARTICLES);
      expect_register(hop, 16'h0213, "PULSES", 2 * PARTICLES);
      expect_register(hop, 16'h0214, "UNRESOLVED", 0);
    end

    $display("event count %0d of %0d, out_valid high %0d of %0d core cycles of the events, %0d errors",
             event_count, EVENTS, busy_cycles, last_busy_cycle - first_busy_cycle + 1, errors);
    if (errors == 0)
      $display("MERGE ROOM PASS");
    else
      $display("MERGE ROOM FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    $display("error: watchdog expired");
    $display("MERGE ROOM FAIL");
    $finish;
  end

endmodule
