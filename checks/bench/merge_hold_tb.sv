`timescale 1ns/1ps

module merge_hold_tb;

  localparam int RECORDS = 15;
  localparam int EVENTS = 5;

  `include "chip_host.svh"

  // record schedule, in core_clk cycles of word 63 from the first record
  int schedule_cycle [RECORDS] = '{0, 3, 14, 24, 224, 226, 254, 481, 495, 702, 718, 726, 912, 913, 930};
  int schedule_lane [RECORDS] = '{0, 2, 1, 3, 2, 0, 3, 0, 3, 2, 1, 3, 2, 0, 1};
  logic [39:0] schedule_time [RECORDS] = '{40'h6b02, 40'h6b00, 40'h6b00, 40'h6b02, 40'h6bdf, 40'h6be1, 40'h6be2,
                                           40'h6cd8, 40'h6cdb, 40'h6dbe, 40'h6dbc, 40'h6dbb, 40'h6e8d, 40'h6e8d,
                                           40'h6e8c};

  // Beams of each event in joining order. The merge releases in time order, the lower beam first on a tie.
  int expected_blocks [EVENTS] = '{4, 3, 2, 3, 3};
  int expected_beams [EVENTS][4] = '{'{1, 2, 0, 3}, '{2, 0, 3, 0}, '{0, 3, 0, 0}, '{3, 1, 2, 0}, '{1, 0, 2, 0}};

  logic [15:0] record_words [RECORDS][64];
  real record_start [RECORDS];

  // lane drivers, whose clock low phase stretches before a record so that the record starts on time

  task automatic run_lane(int k);
    int next = 0;
    forever begin
      logic [15:0] word = '0;
      bit framed = 1'b0;
      int record = -1;
      while (next < RECORDS && schedule_lane[next] != k)
        next++;
      if (next < RECORDS && record_start[next] > 0.0 && record_start[next] <= $realtime + LANE_PERIOD) begin
        if (record_start[next] < $realtime)
          fail($sformatf("record %0d starts late on lane %0d", next, k));
        else
          #(record_start[next] - $realtime);
        record = next;
        next++;
      end
      for (int w = 0; w < (record < 0 ? 1 : 64); w++) begin
        if (record >= 0) begin
          word = record_words[record][w];
          framed = 1'b1;
        end
        lane_data[k] = word[15:8];
        lane_frame[k] = framed;
        #(LANE_PERIOD / 4.0);
        lane_clk[k] = 1'b1;
        #(LANE_PERIOD / 4.0);
        lane_data[k] = word[7:0];
        #(LANE_PERIOD / 4.0);
        lane_clk[k] = 1'b0;
        #(LANE_PERIOD / 4.0);
      end
    end
  endtask

  initial begin
    for (int r = 0; r < RECORDS; r++)
      record_start[r] = -1.0;
    #(1.0);
    fork
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join_none
  end

  task automatic event_done();
    int blocks = int'(event_words[0][23:21]);
    logic [39:0] start = {event_words[0][7:0], event_words[1]};
    string beams = "";
    for (int i = 0; i < blocks; i++)
      beams = {beams, $sformatf(" %0d", (event_words[0] >> (30 - 2 * i)) & 3)};
    $display("event %0d: time %h, %0d blocks, beams%s, sequence %0d", event_count, start, blocks, beams,
             event_words[0][12:8]);

    if (event_count >= EVENTS) begin
      fail($sformatf("event %0d is one more than the %0d expected", event_count, EVENTS));
    end else begin
      if (event_words[0][12:8] != 5'(event_count))
        fail($sformatf("event %0d carries sequence number %0d", event_count, event_words[0][12:8]));
      if (event_words[0][20:13] != 8'd0)
        fail($sformatf("event %0d has flags %h", event_count, event_words[0][20:13]));
      if (blocks != expected_blocks[event_count]) begin
        fail($sformatf("event %0d holds %0d blocks, expected %0d", event_count, blocks, expected_blocks[event_count]));
      end else begin
        for (int i = 0; i < blocks; i++) begin
          int beam = int'(event_words[0] >> (30 - 2 * i)) & 3;
          int r;
          logic [15:0] amplitude = event_words[2 + i / 2] >> (16 * (i % 2));
          if (beam != expected_beams[event_count][i])
            fail($sformatf("event %0d block %0d is beam %0d, expected %0d", event_count, i, beam,
                           expected_beams[event_count][i]));
          if (amplitude != 16'd20000)
            fail($sformatf("event %0d block %0d has amplitude %0d", event_count, i, amplitude));
          r = -1;
          for (int q = 0; q < RECORDS; q++)
            if (schedule_lane[q] == beam && 40'(schedule_time[q] - start) <= 40'd16) begin
              bit same = 1'b1;
              for (int j = 0; j < 8; j++)
                if (event_words[4 + 8 * i + j] != {record_words[q][36 + 2 * j + 1], record_words[q][36 + 2 * j]})
                  same = 1'b0;
              if (same)
                r = q;
            end
          if (r < 0)
            fail($sformatf("event %0d block %0d (beam %0d) matches no record in its window", event_count, i, beam));
          else if (i == 0 && schedule_time[r] != start)
            fail($sformatf("event %0d time %h differs from its first pulse's %h", event_count, start,
                           schedule_time[r]));
        end
      end
    end
    event_count++;
  endtask

  initial begin
    logic [31:0] value;
    real base;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // resets at more than their minimum lengths
    #(3000.0);
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(3000.0);

    ring_write(0, 16'h0000, 32'd300);
    ring_write(0, 16'h0001, 32'd16);
    for (int beam = 0; beam < 4; beam++)
      ring_write(0, 16'(16'h0002 + beam), 32'd0);

    // class 0 in every channel with h[0] = 1, g0 = 1, f0 = 0 and threshold 1000
    for (int hop = 1; hop <= 4; hop++) begin
      store_write(hop, 0, 64'h1);
      for (int j = 1; j < 8; j++)
        store_write(hop, j, 64'h0);
      store_write(hop, 192, class_word(16'd1, 6'd0, 4'd15, 36'd1000));
    end

    // lane sides out of reset and empty
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 16'h0200, value);
      if (value != 32'd0)
        fail($sformatf("channel %0d STATUS reads %h before the records", hop - 1, value));
    end

    // singlets peaking at shift 0, with sample 0 at 20000 and the others below 500
    for (int r = 0; r < RECORDS; r++) begin
      logic [15:0] samples [32];
      logic [15:0] areas [16];
      samples[0] = 16'd20000;
      for (int i = 1; i < 32; i++)
        samples[i] = 16'(300 + 5 * i - 7 * r);
      for (int n = 0; n < 16; n++)
        areas[n] = 16'($urandom);
      build_record(record_words[r], 3'd0, schedule_time[r], samples, areas);
    end

    // word 63 ends (falling lane edge) 1 ns after the core_clk rise of its cycle
    @(posedge core_clk);
    base = $realtime + 2000.0;
    for (int r = 0; r < RECORDS; r++)
      record_start[r] = base + schedule_cycle[r] * CORE_PERIOD + 1.0 - 63.0 * LANE_PERIOD - 0.75 * LANE_PERIOD;

    #(base + schedule_cycle[RECORDS - 1] * CORE_PERIOD - $realtime);
    for (int wait_cycles = 0; wait_cycles < 4000 && event_count < EVENTS; wait_cycles++)
      @(posedge core_clk);
    repeat (3000) @(posedge core_clk);

    if (event_count != EVENTS)
      fail($sformatf("%0d events came out, expected %0d", event_count, EVENTS));
    ring_read(0, 16'h0010, value);
    $display("EVENTS reads %0d", value);
    if (value != EVENTS)
      fail($sformatf("EVENTS reads %0d, expected %0d", value, EVENTS));
    ring_read(0, 16'h0011, value);
    if (value != 0)
      fail($sformatf("ABORTS reads %0d", value));
    ring_read(0, 16'h0012, value);
    if (value != 0)
      fail($sformatf("LATE reads %0d", value));
    for (int hop = 1; hop <= 4; hop++) begin
      int sent;
      sent = 0;
      for (int r = 0; r < RECORDS; r++)
        if (schedule_lane[r] == hop - 1)
          sent++;
      ring_read(hop, 16'h0213, value);
      if (value != sent)
        fail($sformatf("channel %0d PULSES reads %0d, expected %0d", hop - 1, value, sent));
    end

    $display("event count %0d of %0d, %0d errors", event_count, EVENTS, errors);
    if (errors == 0)
      $display("MERGE HOLD PASS");
    else
      $display("MERGE HOLD FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    $display("error: watchdog expired");
    $display("MERGE HOLD FAIL");
    $finish;
  end

endmodule
