`timescale 1ns/1ps

module algenib_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_PULSES = 4096;
  localparam int MAX_ACTIONS = 512;
  localparam int MAX_OPERATIONS = 2048;
  localparam int BATCH = 48;

  localparam logic [15:0] ADDR_MERGE_WAIT = 16'h0000;
  localparam logic [15:0] ADDR_WINDOW = 16'h0001;
  localparam logic [15:0] ADDR_LATE = 16'h0012;
  localparam logic [15:0] ADDR_ABORT_DROPS = 16'h0013;
  localparam logic [15:0] ADDR_REVISION = 16'h0015;
  localparam logic [15:0] ADDR_CRC_ERRORS = 16'h0210;
  localparam logic [15:0] ADDR_RECORDS = 16'h0212;
  localparam logic [15:0] ADDR_PULSES = 16'h0213;

  // short enough that the events of one reset leave before the next
  localparam logic [31:0] FIT_MERGE_WAIT = 32'd100;

  // chip pins

  logic [3:0] lane_clk = '0;
  logic [3:0] lane_frame = '0;
  logic [7:0] lane_data [4];
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;
  logic test_mode = 1'b0;
  wire ring_out_data;
  wire ring_out_frame;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;
  wire [9:0] scan_out;

  algenib dut (
    .lane0_clk      (lane_clk[0]),
    .lane0_frame    (lane_frame[0]),
    .lane0_data     (lane_data[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_frame    (lane_frame[1]),
    .lane1_data     (lane_data[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_frame    (lane_frame[2]),
    .lane2_data     (lane_data[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_frame    (lane_frame[3]),
    .lane3_data     (lane_data[3]),
    .out_clk        (out_clk),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  // run state

  string test_name = "workload";
  string case_folder = "tests/cases";
  int seed = 1;
  bit verbose = 1'b0;
  int max_errors = 20;
  real lane_settle = 3000.0;
  real lane_late = 1500.0;
  real core_period = 8.695;
  real ring_period = 100.0;
  real lane_period [4] = '{20.0, 20.0, 20.0, 20.0};
  int errors = 0;
  int fd;
  string line;
  int line_number = 0;
  int position;

  // records of the current phase or sweep

  logic [15:0] rec_words [MAX_RECORDS][64];
  int rec_lane [MAX_RECORDS];
  longint rec_tick [MAX_RECORDS];
  int rec_framed [MAX_RECORDS];
  real rec_start [MAX_RECORDS];
  real rec_first_edge [MAX_RECORDS];
  int rec_count = 0;

  int lane_list [4][MAX_RECORDS];
  int lane_head [4] = '{0, 0, 0, 0};
  int lane_tail [4] = '{0, 0, 0, 0};
  bit lane_sending [4] = '{0, 0, 0, 0};
  bit lane_stop [4] = '{0, 0, 0, 0};

  // expected events and sent pulses

  logic [31:0] exp_words [MAX_EVENTS][36];
  int exp_length [MAX_EVENTS];
  int exp_count = 0;
  int exp_next = 0;

  int pl_beam [MAX_PULSES];
  logic [39:0] pl_time [MAX_PULSES];
  logic [39:0] pl_raw [MAX_PULSES];
  int pl_flags [MAX_PULSES];
  logic [15:0] pl_amplitude [MAX_PULSES];
  logic [15:0] pl_area [MAX_PULSES][16];
  bit pl_seen [MAX_PULSES];
  int pl_count = 0;

  // phase description

  string block_kind;
  int phase_mode = 0;
  longint phase_drain = 3000;
  longint phase_limit_us = 1000;
  real phase_start = 0.0;
  string sweep_kind;
  int sweep_first;
  int sweep_last;
  int sweep_step;

  longint act_tick [MAX_ACTIONS];
  string act_kind [MAX_ACTIONS];
  longint act_first [MAX_ACTIONS];
  longint act_second [MAX_ACTIONS];
  int act_count = 0;
  int act_done = 0;

  string op_kind [MAX_OPERATIONS];
  int op_hop [MAX_OPERATIONS];
  logic [15:0] op_address [MAX_OPERATIONS];
  logic [31:0] op_data [MAX_OPERATIONS];
  int op_count = 0;
  bit ops_done = 1'b1;
  longint monitor_last [int];
  longint alike_mark [int];

  // output monitor state

  bit monitor_on = 1'b0;
  logic [31:0] cur_words [36];
  logic [15:0] high_beat;
  int cur_beats = 0;
  int cur_length = 0;
  bit cur_bad = 1'b0;
  real cur_start = 0.0;
  real last_beat = 0.0;
  int phase_events = 0;
  real phase_event_start [MAX_EVENTS];
  int events_since = 0;
  int blocks_since = 0;
  int truncated = 0;
  int window_value = 16;
  bit window_known = 1'b1;
  bit offsets_cleared = 1'b0;

  // reset state

  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;
  int reset_latency [2] = '{-1, -1};
  int align_modulus = 0;
  int align_cycle = 0;

  // out_clk
  real out_rise_last = -1.0;
  real out_check_from = 0.0;
  int out_periods [2] = '{0, 0};

  // ring state

  logic [127:0] rx_shift = '0;
  int rx_bits = 0;
  logic [53:0] rx_frames [$];
  logic [127:0] rx_whole [$];
  int rx_lengths [$];
  real rx_first_bit = 0.0;
  int ring_latency = -1;
  int partial_frames = 0;
  int ring_sent = 0;
  int ring_received = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("error: %s (at %0.1f ns, line %0d)", message, $realtime, line_number);
    if (errors == max_errors) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // parsing

  function automatic string token();
    int first;
    while (position < line.len() && (line.getc(position) == " " || line.getc(position) == "\n" || line.getc(position) == "\r"))
      position++;
    first = position;
    while (position < line.len() && line.getc(position) != " " && line.getc(position) != "\n" && line.getc(position) != "\r")
      position++;
    if (position == first)
      return "";
    return line.substr(first, position - 1);
  endfunction

  function automatic logic [127:0] hex_token();
    string text = token();
    logic [127:0] value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      value = value << 4;
      if (c >= "0" && c <= "9")
        value = value | 128'(c - "0");
      else if (c >= "a" && c <= "f")
        value = value | 128'(c - "a" + 10);
      else if (c >= "A" && c <= "F")
        value = value | 128'(c - "A" + 10);
    end
    return value;
  endfunction

  function automatic longint number_token();
    string text = token();
    longint value = 0;
    bit negative = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c == "-")
        negative = 1'b1;
      else
        value = value * 10 + longint'(c - "0");
    end
    return negative ? -value : value;
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  // lane driver: the clock is forwarded and every byte changes a quarter period after an edge

  task automatic run_lane(int k);
    int current = -1;
    int index = 0;
    bit need_idle = 1'b0;
    logic [15:0] word;
    bit frame_rising;
    bit frame_falling;
    real quarter;
    lane_data[k] = '0;
    forever begin
      quarter = lane_period[k] / 4.0;
      if (lane_stop[k])
        wait (!lane_stop[k]);

      if (current < 0 && !need_idle && lane_head[k] != lane_tail[k]) begin
        if (rec_start[lane_list[k][lane_head[k]]] <= $realtime + quarter) begin
          current = lane_list[k][lane_head[k]];
          rec_first_edge[current] = $realtime + quarter;
          index = 0;
          lane_head[k]++;
        end
      end

      if (current >= 0 && rec_framed[current] >= 100) begin
        word = rec_words[current][0];
        frame_rising = ((rec_framed[current] - 100) >> 1) & 1;
        frame_falling = (rec_framed[current] - 100) & 1;
        current = -1;
        need_idle = 1'b1;
      end else if (current >= 0) begin
        word = rec_words[current][index];
        frame_rising = 1'b1;
        frame_falling = 1'b1;
        index++;
        if (index >= rec_framed[current]) begin
          need_idle = rec_framed[current] < 64;
          current = -1;
        end
      end else begin
        word = 16'($urandom);
        frame_rising = 1'b0;
        frame_falling = 1'b0;
        need_idle = 1'b0;
      end
      lane_sending[k] = current >= 0 || need_idle;

      lane_data[k] = word[15:8];
      lane_frame[k] = frame_rising;
      #(quarter);
      lane_clk[k] = 1'b1;
      #(quarter);
      lane_data[k] = word[7:0];
      lane_frame[k] = frame_falling;
      #(quarter);
      lane_clk[k] = 1'b0;
      #(quarter);
    end
  endtask

  function automatic void enqueue_record(int r, real start);
    int k = rec_lane[r];
    rec_start[r] = start;
    rec_first_edge[r] = -1.0;
    lane_list[k][lane_tail[k]] = r;
    lane_tail[k]++;
  endfunction

  function automatic bit lanes_idle();
    for (int k = 0; k < 4; k++)
      if (lane_head[k] != lane_tail[k] || lane_sending[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // ring host

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (rx_bits == 0)
        rx_first_bit = $realtime;
      rx_shift = {rx_shift[126:0], ring_out_data};
      rx_bits++;
    end else if (rx_bits > 0) begin
      rx_frames.push_back(rx_shift[53:0]);
      rx_whole.push_back(rx_shift);
      rx_lengths.push_back(rx_bits);
      rx_bits = 0;
      ring_received++;
    end
  end

  function automatic logic [53:0] make_frame(int hop, bit write, logic [15:0] address, logic [31:0] data);
    return {4'(hop), write, address, data, 1'b0};
  endfunction

  // starts at a falling edge of ring_clk and ends at the falling edge after the frame's gap cycle
  task automatic ring_send(logic [53:0] frame);
    for (int i = 53; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    ring_sent++;
    @(negedge ring_clk);
  endtask

  // sends frames back to back and collects their returns; a batch with a lost or cut frame returns nothing
  task automatic ring_batch(input logic [53:0] frames [BATCH], input int count, output bit returned,
                            output logic [53:0] replies [BATCH], input bit at_edge = 1'b0);
    real sent_first;
    real deadline;
    int timeout_cycles;
    int earlier;
    earlier = ring_sent - ring_received;
    rx_frames.delete();
    rx_whole.delete();
    rx_lengths.delete();
    returned = 1'b0;
    if (!at_edge)
      @(negedge ring_clk);
    sent_first = $realtime;
    for (int i = 0; i < count; i++)
      ring_send(frames[i]);
    timeout_cycles = ring_latency < 0 ? 5 * 64 + 120 : ring_latency + 60;
    deadline = $realtime + timeout_cycles * ring_period;
    while (rx_frames.size() < count + earlier && $realtime < deadline)
      @(negedge ring_clk);
    repeat (2) @(negedge ring_clk);
    while (earlier > 0 && rx_frames.size() > 0) begin
      void'(rx_frames.pop_front());
      void'(rx_whole.pop_front());
      void'(rx_lengths.pop_front());
      earlier--;
    end
    if (ring_latency < 0 && count == 1 && rx_frames.size() == 1) begin
      ring_latency = int'((rx_first_bit - sent_first) / ring_period + 0.5);
      $display("ring round trip %0d ring_clk cycles", ring_latency);
    end
    if (verbose)
      for (int i = 0; i < rx_frames.size(); i++)
        $display("ring: frame %h (%0d bits) back for %0d sent, %0d earlier (at %0.1f ns)", rx_frames[i], rx_lengths[i],
                 count, earlier, $realtime);
    for (int i = 0; i < rx_lengths.size(); i++) begin
      if (rx_lengths[i] != 54) begin
        partial_frames++;
        $display("note: a frame of %0d bits returned (at %0.1f ns)", rx_lengths[i], $realtime);
        return;
      end
    end
    if (rx_frames.size() != count)
      return;
    for (int i = 0; i < count; i++) begin
      replies[i] = rx_frames[i];
      if (replies[i][53:50] != 4'(frames[i][53:50] - 4'd5) || replies[i][49:33] != frames[i][49:33])
        fail($sformatf("ring frame returned as %h for %h", replies[i], frames[i]));
      if ((frames[i][49] || !replies[i][0]) && replies[i][32:1] != frames[i][32:1])
        fail($sformatf("ring frame changed its data without accept: %h for %h", replies[i], frames[i]));
    end
    returned = 1'b1;
  endtask

  // a frame strobe held past 54 bits, sent once, whose return must match the expected bits exactly
  task automatic ring_long(int length, logic [127:0] bits, logic [127:0] expected);
    real deadline;
    int earlier;
    logic [127:0] mask = (128'd1 << length) - 128'd1;
    earlier = ring_sent - ring_received;
    rx_frames.delete();
    rx_whole.delete();
    rx_lengths.delete();
    @(negedge ring_clk);
    for (int i = length - 1; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in_data = bits[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    ring_sent++;
    @(negedge ring_clk);
    deadline = $realtime + (ring_latency < 0 ? 5 * 64 + 120 : ring_latency + 60) * ring_period;
    while (rx_whole.size() < 1 + earlier && $realtime < deadline)
      @(negedge ring_clk);
    repeat (2) @(negedge ring_clk);
    if (rx_whole.size() != 1 + earlier) begin
      fail($sformatf("a frame of %0d bits returned %0d frames", length, rx_whole.size() - earlier));
    end else if (rx_lengths[earlier] != length) begin
      fail($sformatf("a frame of %0d bits returned with %0d bits", length, rx_lengths[earlier]));
    end else if ((rx_whole[earlier] & mask) != (expected & mask)) begin
      fail($sformatf("a frame of %0d bits returned as %h, expected %h", length, rx_whole[earlier] & mask,
                     expected & mask));
    end
  endtask

  task automatic ring_access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [53:0] frames [BATCH];
    logic [53:0] replies [BATCH];
    bit returned;
    frames[0] = make_frame(hop, write, address, data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_batch(frames, 1, returned, replies);
      if (returned && replies[0][0]) begin
        value = replies[0][32:1];
        if (write && hop == 0 && address == ADDR_WINDOW) begin
          window_value = int'(data[15:0]);
          window_known = 1'b1;
        end
        return;
      end
      repeat (10) @(negedge ring_clk);
    end
    // nothing more can be read or configured, so the run ends here
    fail($sformatf("ring access to hop %0d address %h never accepted (ring_out_frame %b, %0d bits open)", hop, address,
                   ring_out_frame, rx_bits));
    $display("BENCH FAIL");
    $finish;
    value = '0;
  endtask

  task automatic ring_write(int hop, logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(hop, 1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] value);
    ring_access(hop, 1'b0, address, '0, value);
  endtask

  // writes stream round the channels; a rejected frame sends that channel back to it, because a high half
  // taken after a rejected low half wrote a stale low half
  task automatic ring_round_robin(int first, int last);
    int next [5];
    int taken [5];
    logic [53:0] frames [BATCH];
    logic [53:0] replies [BATCH];
    int chosen [BATCH];
    int index [BATCH];
    int count;
    bit returned;
    bit rolled [5];
    int refused [5] = '{0, 0, 0, 0, 0};
    int sent_from [5];
    bit sent [5];
    int batches = 0;
    for (int hop = 0; hop < 5; hop++)
      next[hop] = first;
    forever begin
      count = 0;
      for (int hop = 0; hop < 5; hop++) begin
        taken[hop] = next[hop];
        sent_from[hop] = next[hop];
        sent[hop] = 1'b0;
      end
      for (int round = 0; round < BATCH && count < BATCH; round++) begin
        for (int hop = 0; hop < 5; hop++) begin
          while (taken[hop] < last && op_hop[taken[hop]] != hop)
            taken[hop]++;
          if (taken[hop] < last && count < BATCH) begin
            frames[count] = make_frame(hop, 1'b1, op_address[taken[hop]], op_data[taken[hop]]);
            chosen[count] = hop;
            sent[hop] = 1'b1;
            index[count] = taken[hop];
            count++;
            taken[hop]++;
          end
        end
      end
      if (count == 0)
        return;
      ring_batch(frames, count, returned, replies);
      if (returned) begin
        for (int hop = 0; hop < 5; hop++)
          rolled[hop] = 1'b0;
        for (int i = 0; i < count; i++)
          if (!rolled[chosen[i]]) begin
            if (replies[i][0])
              next[chosen[i]] = index[i] + 1;
            else
              rolled[chosen[i]] = 1'b1;
          end

        // a node that is neither in reset nor busy answers every frame, so one that refuses its first write in
        // batch after batch has stopped answering
        for (int hop = 0; hop < 5; hop++) begin
          refused[hop] = sent[hop] && next[hop] == sent_from[hop] ? refused[hop] + 1 : 0;
          if (refused[hop] > 40) begin
            fail($sformatf("hop %0d refused its write in %0d batches in a row", hop, refused[hop]));
            $display("BENCH FAIL");
            $finish;
          end
        end
      end
      batches++;
      if (batches > 2 * (last - first) + 100) begin
        fail("ring writes never accepted");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // reads of the script that follow each other go out together
  task automatic ring_read_batch(int count);
    logic [53:0] frames [BATCH];
    logic [53:0] replies [BATCH];
    bit done [BATCH];
    int slot [BATCH];
    int pending;
    int sent;
    bit returned;
    for (int i = 0; i < count; i++)
      done[i] = 1'b0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      sent = 0;
      for (int i = 0; i < count; i++)
        if (!done[i]) begin
          frames[sent] = make_frame(op_hop[i], 1'b0, op_address[i], '0);
          slot[sent] = i;
          sent++;
        end
      if (sent == 0)
        return;
      ring_batch(frames, sent, returned, replies);
      if (returned)
        for (int j = 0; j < sent; j++)
          if (replies[j][0]) begin
            done[slot[j]] = 1'b1;
            if (replies[j][32:1] != op_data[slot[j]])
              fail($sformatf("hop %0d address %h reads %h, expected %h", op_hop[slot[j]], op_address[slot[j]],
                             replies[j][32:1], op_data[slot[j]]));
          end
      repeat (10) @(negedge ring_clk);
    end
    fail("ring reads never accepted");
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic ring_operations(int first, int last);
    int i = first;
    logic [31:0] value;
    int key;
    while (i < last) begin
      if (op_kind[i] == "wt" || op_kind[i] == "pt") begin
        int j = i;
        while (j < last && op_kind[j] == op_kind[i])
          j++;
        ring_round_robin(i, j);
        i = j;
      end else if (op_kind[i] == "pm") begin
        ring_read(op_hop[i], op_address[i], value);
        key = op_hop[i] * 65536 + int'(op_address[i]);
        if (monitor_last.exists(key) && longint'(value) < monitor_last[key])
          fail($sformatf("counter hop %0d address %h went back from %0d to %0d", op_hop[i], op_address[i],
                         monitor_last[key], value));
        if (value > op_data[i])
          fail($sformatf("counter hop %0d address %h reads %0d, more than %0d", op_hop[i], op_address[i], value,
                         op_data[i]));
        monitor_last[key] = longint'(value);
        i++;
      end else begin
        i++;
      end
    end
  endtask

  // output monitor

  function automatic int block_pulse(int beam, int flags, logic [15:0] amplitude, logic [31:0] words [36], int block);
    int fallback = -1;
    for (int p = 0; p < pl_count; p++) begin
      bit same;
      if (pl_beam[p] != beam || pl_flags[p] != flags || pl_amplitude[p] != amplitude)
        continue;
      same = 1'b1;
      for (int j = 0; j < 8; j++)
        if (words[4 + 8 * block + j] != {pl_area[p][2 * j + 1], pl_area[p][2 * j]})
          same = 1'b0;
      if (!same)
        continue;
      if (!pl_seen[p])
        return p;
      fallback = p;
    end
    return fallback;
  endfunction

  // after a core reset inside a phase the offsets are zero, so a pulse's time may also be its raw time
  function automatic void check_well_formed(logic [31:0] words [36]);
    int n = int'(words[0][23:21]);
    int beams_seen = 0;
    logic [39:0] start = {words[0][7:0], words[1]};
    logic [39:0] time_of;
    for (int i = 0; i < 4; i++) begin
      int beam = int'(words[0] >> (30 - 2 * i)) & 3;
      int flags = int'(words[0][17 + i]) | (int'(words[0][13 + i]) << 1);
      logic [15:0] amplitude = words[2 + i / 2] >> (16 * (i % 2));
      if (i >= n) begin
        if (beam != 0 || flags != 0 || amplitude != 0)
          fail($sformatf("event word 0 %h or its amplitudes carry an absent block %0d", words[0], i));
      end else begin
        int p;
        if (beams_seen & (1 << beam))
          fail($sformatf("event %h holds beam %0d twice", words[0], beam));
        beams_seen |= 1 << beam;
        p = block_pulse(beam, flags, amplitude, words, i);
        if (p < 0) begin
          fail($sformatf("event %h %h block %0d (beam %0d, amplitude %h) matches no pulse sent", words[0], words[1], i,
                         beam, amplitude));
        end else begin
          pl_seen[p] = 1'b1;
          time_of = pl_time[p];
          if (offsets_cleared && (i == 0 ? pl_raw[p] == start : 40'(pl_raw[p] - start) <= 40'(window_value)))
            time_of = pl_raw[p];
          if (i == 0 && time_of != start)
            fail($sformatf("event time %h differs from its first pulse's %h", start, pl_time[p]));
          if (window_known && 40'(time_of - start) > 40'(window_value))
            fail($sformatf("event at %h holds a pulse of beam %0d at %h outside window %0d", start, beam, time_of,
                           window_value));
        end
      end
    end
  endfunction

  // bits 12:8 of word 0 carry the sequence number, which event_done checks
  function automatic bit same_event(logic [31:0] words [36], int length, int e);
    if (exp_length[e] != length)
      return 1'b0;
    if ((exp_words[e][0] ^ words[0]) & ~32'h00001F00)
      return 1'b0;
    for (int i = 1; i < length; i++)
      if (exp_words[e][i] != words[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void event_done(logic [31:0] words [36], int length, real start);
    int n = int'(words[0][23:21]);
    if (verbose)
      $display("event %h %h, %0d words, first beat at %0.1f ns", words[0], words[1], length, start);
    if (phase_events < MAX_EVENTS)
      phase_event_start[phase_events] = start;
    phase_events++;

    // every event committed since the last core reset leaves the port in order, so its number is the count of
    // events seen since then, except in test mode, which leaves the resolver undefined
    if (phase_mode != 3 && words[0][12:8] != 5'(events_since))
      fail($sformatf("event %h %h carries sequence number %0d, expected %0d", words[0], words[1], words[0][12:8],
                     events_since % 32));
    events_since++;
    blocks_since += n;
    if (phase_mode != 3)
      check_well_formed(words);
    if (phase_mode == 0 && block_kind == "phase") begin
      if (exp_next >= exp_count) begin
        fail($sformatf("unexpected event %h %h (%0d words), all %0d expected had arrived", words[0], words[1],
                       length, exp_count));
      end else begin
        if (!same_event(words, length, exp_next)) begin
          string detail = "";
          int shown = 0;
          for (int i = 0; i < 36; i++)
            if (i < length || i < exp_length[exp_next])
              if ((i >= length || i >= exp_length[exp_next] || words[i] != exp_words[exp_next][i]) && shown < 4) begin
                shown++;
                detail = $sformatf("%s word %0d %h expected %h;", detail, i, i < length ? words[i] : 32'hx,
                                   i < exp_length[exp_next] ? exp_words[exp_next][i] : 32'hx);
              end
          fail($sformatf("event %0d of the phase differs:%s", exp_next, detail));
        end
        exp_next++;
      end
    end else if (phase_mode == 1 && block_kind == "phase") begin
      int e = exp_next;
      while (e < exp_count && !same_event(words, length, e))
        e++;
      if (e >= exp_count)
        fail($sformatf("event %h %h is not among the expected ones in order", words[0], words[1]));
      else
        exp_next = e + 1;
    end
  endfunction

  always @(negedge out_clk) begin
    if (monitor_on) begin
      if (out_valid) begin
        if (cur_beats == 0)
          cur_start = $realtime;
        if (cur_beats < 72) begin
          if (cur_beats % 2 == 0)
            high_beat = out_data;
          else
            cur_words[cur_beats / 2] = {high_beat, out_data};
        end
        cur_beats++;
        last_beat = $realtime;
        if (cur_beats == 2) begin
          if (cur_words[0][23:21] < 1 || cur_words[0][23:21] > 4) begin
            fail($sformatf("event header %h has %0d blocks", cur_words[0], cur_words[0][23:21]));
            cur_length = 1 << 30;
            cur_bad = 1'b1;
          end else begin
            cur_length = 2 * (4 + 8 * int'(cur_words[0][23:21]));
          end
        end
        if (cur_beats >= 2 && cur_beats == cur_length) begin
          event_done(cur_words, cur_length / 2, cur_start);
          cur_beats = 0;
        end
      end else begin
        if (out_data !== 16'h0000)
          fail($sformatf("out_data is %h while out_valid is low", out_data));
        if (cur_beats != 0) begin
          if (!cur_bad && !(core_rst_n == 1'b0 || $realtime - core_reset_fall < 12 * core_period))
            fail($sformatf("out_valid fell after %0d beats inside an event", cur_beats));
          else if (!cur_bad)
            $display("truncated event after %0d beats at the core reset (at %0.1f ns)", cur_beats, $realtime);
          truncated++;
          cur_beats = 0;
          cur_bad = 1'b0;
        end
      end
    end
  end

  // out_clk is core_clk divided by two, or core_clk itself in test mode; it may stop, but never runs faster.
  // Before the power-on reset ends the divider may start from any state, so the check starts there.
  always @(posedge out_clk) begin
    real expected;
    real interval;
    expected = test_mode ? core_period : 2.0 * core_period;
    interval = $realtime - out_rise_last;
    if (out_rise_last >= 0.0 && monitor_on && $realtime >= out_check_from) begin
      if (interval < expected - 0.01)
        fail($sformatf("out_clk period %0.3f ns, expected %0.3f ns (test_mode %b)", interval, expected, test_mode));
      else if (interval < expected + 0.01)
        out_periods[test_mode]++;
    end
    out_rise_last = $realtime;
  end

  // resets at the specification's minimum lengths

  function automatic int core_reset_cycles();
    real length = 115.0 * core_period;
    if (10.0 * ring_period > length)
      length = 10.0 * ring_period;
    return int'(length / core_period + 0.999);
  endfunction

  function automatic real lane_reset_length();
    real longest = lane_period[0];
    for (int k = 1; k < 4; k++)
      if (lane_period[k] > longest)
        longest = lane_period[k];
    return 50.0 * longest;
  endfunction

  task automatic core_reset_pulse();
    int cycles = core_reset_cycles();
    bit was_valid;
    int latency = -1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    was_valid = out_valid === 1'b1;
    for (int i = 1; i <= 9; i++) begin
      @(negedge core_clk);
      if (out_valid === 1'b0 && latency < 0)
        latency = i;
    end
    if (out_valid !== 1'b0)
      fail("out_valid is still high 8 core_clk cycles after the first low sample of core_rst_n");
    if (was_valid) begin
      reset_latency[test_mode] = latency;
      $display("out_valid fell %0d core_clk cycles after core_rst_n (test_mode %b)", latency, test_mode);
    end
    for (int i = 10; i < cycles; i++) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0)
        fail("out_valid is high during core reset");
    end
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    events_since = 0;
    blocks_since = 0;
    window_value = 16;
    window_known = 1'b1;
    offsets_cleared = 1'b1;
  endtask

  task automatic switch_test_mode(bit on);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    core_reset_fall = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    // the clock mux may cut a short pulse while it switches
    out_check_from = $realtime + 4.0 * core_period;
    test_mode = on;
    repeat (20) @(negedge ring_clk);
    #(lane_reset_length());
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_reset_rise = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_received = ring_sent;
    events_since = 0;
    blocks_since = 0;
    window_value = 16;
    window_known = 1'b1;
    offsets_cleared = 1'b1;
    #(3000);
    $display("test_mode %b from %0.1f ns", on, core_reset_rise);
  endtask

  task automatic lane_reset_pulse();
    lane_rst_n = 1'b0;
    #(lane_reset_length());
    lane_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_received = ring_sent;
  endtask

  // phase actions

  task automatic run_action(int a);
    wait_until(phase_start + act_tick[a] * core_period);
    if (act_kind[a] == "stop")
      lane_stop[act_first[a]] = 1'b1;
    else if (act_kind[a] == "start")
      lane_stop[act_first[a]] = 1'b0;
    else if (act_kind[a] == "lanerst")
      lane_reset_pulse();
    else if (act_kind[a] == "corerst")
      core_reset_pulse();
    else if (act_kind[a] == "ringrst")
      ring_reset_pulse();
    else if (act_kind[a] == "corebeat") begin
      wait (cur_beats == act_first[a]);
      $display("core reset %0d beats into an event (at %0.1f ns)", cur_beats, $realtime);
      core_reset_pulse();
    end else if (act_kind[a] == "allrst") begin
      real moment = phase_start + real'(act_first[a] + longint'($urandom_range(32'(act_second[a] - act_first[a]))))
                    * core_period;
      wait_until(moment);
      @(negedge core_clk);
      $display("all resets together at %0.1f ns", $realtime);
      fork
        core_reset_pulse();
        lane_reset_pulse();
        begin
          ring_rst_n = 1'b0;
          #(20 * ring_period);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          ring_received = ring_sent;
        end
      join
    end
    act_done++;
  endtask

  task automatic run_actions();
    bit taken [MAX_ACTIONS];
    for (int a = 0; a < act_count; a++)
      taken[a] = 1'b0;
    for (int n = 0; n < act_count; n++) begin
      int next = -1;
      for (int a = 0; a < act_count; a++)
        if (!taken[a] && (next < 0 || act_tick[a] < act_tick[next]))
          next = a;
      taken[next] = 1'b1;
      run_action(next);
    end
  endtask

  // phases

  function automatic bit phase_over_time();
    return $realtime - phase_start > phase_limit_us * 1000.0;
  endfunction

  // the drain counts from the last beat, and not from before the call, since a held head may not have left yet
  task automatic settle(longint drain_ticks, string what, input bit from_now = 1'b0);
    real quiet_from = from_now ? $realtime : 0.0;
    while (!(cur_beats == 0 && $realtime - (last_beat > quiet_from ? last_beat : quiet_from) >= drain_ticks * core_period)) begin
      if (phase_over_time()) begin
        fail($sformatf("%s: output still busy at the phase's time limit", what));
        return;
      end
      #(100);
    end
  endtask

  task automatic run_phase();
    if (align_modulus > 0) begin
      // the cycle counters count from the rise of core_rst_n, give or take the reset pipeline
      real simulated_period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
      longint now = longint'(($realtime - core_reset_rise) / simulated_period);
      longint ahead = (longint'(align_cycle) - now) % align_modulus;
      if (ahead < 0)
        ahead += align_modulus;
      #(ahead * simulated_period);
      align_modulus = 0;
    end
    phase_start = $realtime;
    phase_events = 0;
    exp_next = 0;
    act_done = 0;
    for (int r = 0; r < rec_count; r++)
      enqueue_record(r, phase_start + rec_tick[r] * core_period);
    // one process takes the actions in time order: Verilator shares the frame of an automatic task among
    // concurrent calls, so forked calls of run_action would all see the last action
    fork
      run_actions();
    join_none
    ops_done = op_count == 0;
    if (op_count > 0)
      fork
        begin
          ring_operations(0, op_count);
          ops_done = 1'b1;
        end
      join_none

    while (!lanes_idle() || act_done < act_count || !ops_done) begin
      if (phase_over_time()) begin
        fail($sformatf("phase timed out with lanes busy (%0d of %0d actions done)", act_done, act_count));
        $display("BENCH FAIL");
        $finish;
      end
      #(100);
    end
    if (phase_mode == 0)
      while (exp_next < exp_count) begin
        if (phase_over_time()) begin
          fail($sformatf("phase timed out with %0d of %0d events received", exp_next, exp_count));
          break;
        end
        #(100);
      end
    settle(phase_drain, "phase", 1'b1);
    if (phase_mode == 0 && exp_next < exp_count)
      fail($sformatf("only %0d of %0d expected events arrived", exp_next, exp_count));
    for (int a = 0; a < act_count; a++) begin
      if (act_kind[a] == "expect" && !pl_seen[act_first[a]])
        fail($sformatf("pulse %0d (beam %0d, time %h) never came out", act_first[a], pl_beam[act_first[a]],
                       pl_time[act_first[a]]));
      if (act_kind[a] == "forbid" && pl_seen[act_first[a]])
        fail($sformatf("pulse %0d (beam %0d, time %h) came out, but it was to be discarded", act_first[a],
                       pl_beam[act_first[a]], pl_time[act_first[a]]));
      if (act_kind[a] == "figure") begin
        int first = int'(act_first[a]);
        int last = int'(act_second[a]);
        if (phase_events <= last)
          fail($sformatf("too few events (%0d) for the throughput figure", phase_events));
        else begin
          // the half period is rounded to the 1 ps step, so count in the simulated period
          real simulated_period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
          real exact = (phase_event_start[last] - phase_event_start[first]) / (last - first) / simulated_period;
          // judged as printed, to two decimals, so that the 1 ps rounding of event times cannot tip it
          real figure = $rtoi(exact * 100.0 + 0.5) / 100.0;
          $display("FIGURE cycles_per_record %0.2f", figure);
          if (figure > 144.0)
            fail($sformatf("%0.2f core cycles per record, over the specification's 144", figure));
        end
      end
    end
    $display("phase at line %0d: %0d events in %0.1f us, mode %0d", line_number, phase_events,
             ($realtime - phase_start) / 1000.0, phase_mode);
  endtask

  // reset sweeps: a reset in each cycle of a crossing, and an access in the first cycle after it

  task automatic sweep_core();
    int iteration = 0;
    logic [31:0] value;
    for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
      real end_time = $realtime + 4 * lane_period[0] + (66 * lane_period[0] > 56 * ring_period ? 66 * lane_period[0]
                                                                                               : 56 * ring_period);
      logic [31:0] written = 32'(20 + iteration % 8);
      enqueue_record(2 * iteration, end_time - 64 * lane_period[0]);
      window_known = 1'b0;
      fork
        begin
          wait_until(end_time - 55 * ring_period);
          @(negedge ring_clk);
          ring_send(make_frame(0, 1'b1, ADDR_WINDOW, written));
        end
        begin
          wait_until(end_time + offset * core_period);
          core_reset_pulse();
        end
      join
      window_known = 1'b0;
      enqueue_record(2 * iteration + 1, $realtime);
      ring_read(0, ADDR_WINDOW, value);
      if (value != 16 && value != written)
        fail($sformatf("WINDOW reads %0d after a core reset during its write of %0d", value, written));
      ring_write(0, ADDR_WINDOW, 16);
      while (!lanes_idle())
        #(100);
      iteration++;
    end
  endtask

  // a core reset in each cycle of the fits of a doublet on every lane, then a doublet on every lane after it; lane k
  // ends its record 3k lane cycles after lane 0, so that the channels are at different cycles of their fits
  task automatic sweep_fit();
    int iteration = 0;
    int iterations = (sweep_last - sweep_first) / sweep_step + 1;
    int expected = 0;
    for (int a = 0; a < act_count; a++)
      if (act_kind[a] == "expect")
        expected++;
    for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
      real end_time = $realtime + 70 * lane_period[0];
      for (int k = 0; k < 4; k++)
        enqueue_record(8 * iteration + k, end_time + (3 * k - 64) * lane_period[k]);
      wait_until(end_time + offset * core_period);
      core_reset_pulse();
      // the write also lets the lane sides empty before the next records start
      ring_write(0, ADDR_MERGE_WAIT, FIT_MERGE_WAIT);
      for (int k = 0; k < 4; k++)
        enqueue_record(8 * iteration + 4 + k, $realtime);
      while (!lanes_idle())
        #(100);
      wait_expected((iteration + 1) * expected / iterations, phase_drain);
      iteration++;
    end
  endtask

  // A core reset in each cycle around the commit of an event, then two events that must carry 0 and 1. The first
  // iteration has no reset and gives the time from the records to the event's first beat, from which the others
  // place their reset. Each iteration sends a particle on all four lanes, whose event commits once the resolver
  // has been idle for FIT_MERGE_WAIT cycles, and then two more particles.
  task automatic sweep_commit();
    real simulated_period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    int iterations = (sweep_last - sweep_first) / sweep_step + 2;
    int expected = 0;
    real latency = 0.0;
    real first_phase = 0.0;
    int lost = 0;
    int cut = 0;
    int whole = 0;
    int lost_run = 0;
    int lost_before = -1;
    for (int a = 0; a < act_count; a++)
      if (act_kind[a] == "expect")
        expected++;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int offset = sweep_first + (iteration - 1) * sweep_step;
      int events_before = phase_events;
      int truncated_before = truncated;
      real sent;
      real phase;

      // the records start at a lane clock edge whose phase to core_clk is within 0.5 ns of the first iteration's,
      // so that the commit comes in the same core_clk cycle after the start in every iteration
      forever begin
        @(posedge lane_clk[0]);
        sent = $realtime;
        phase = sent - simulated_period * $floor(sent / simulated_period) - first_phase;
        if (phase < 0.0)
          phase += simulated_period;
        if (iteration == 0 || phase < 0.5 || phase > simulated_period - 0.5)
          break;
      end
      if (iteration == 0)
        first_phase = sent - simulated_period * $floor(sent / simulated_period);
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + k, sent);
      if (iteration == 0) begin
        while (phase_events == events_before) begin
          if (phase_over_time()) begin
            fail("commit sweep: the reference event never came out");
            return;
          end
          #(100);
        end
        latency = phase_event_start[events_before] - sent;
        $display("commit sweep: first beat %0.1f ns after the records start", latency);
      end else begin
        wait_until(sent + latency + offset * core_period);
        core_reset_pulse();
        if (phase_events > events_before || truncated > truncated_before) begin
          if (phase_events > events_before)
            whole++;
          else
            cut++;
          if (lost_before < 0)
            lost_before = lost_run;
          lost_run = 0;
        end else begin
          lost++;
          lost_run++;
        end
        ring_write(0, ADDR_MERGE_WAIT, FIT_MERGE_WAIT);
      end
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + 4 + k, $realtime);
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + 8 + k, $realtime + 96 * lane_period[k]);
      while (!lanes_idle())
        #(100);
      wait_expected((iteration + 1) * expected / iterations, phase_drain);
    end
    $display("commit sweep: %0d resets, event lost %0d, cut %0d, whole %0d times, %0d lost before the first out",
             iterations - 1, lost, cut, whole, lost_before);

    // The four header words are written in the cycles after the commit, and the port starts the event about eight
    // cycles after the last of them, so twelve resets that lose the event before the first that lets it out have
    // covered the commit and all its header writes.
    if (lost_before < 12 || cut + whole == 0)
      fail("commit sweep: the resets did not cover the cycles of the commit");
  endtask

  // A core reset, and a read or a write of REVISION whose frame makes the top's node launch it n ring_clk cycles after
  // core_rst_n rises, for n from sweep_first to sweep_last. A frame that arrives while the node still waits for its
  // core side returns with accept 0, so the first accepted frame of each kind is the first access after the reset.
  task automatic sweep_revision();
    logic [31:0] value;
    for (int write = 0; write < 2; write++) begin
      string access = write ? "write" : "read";
      int refused = 0;
      int accepted = 0;
      for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
        logic [53:0] frames [BATCH];
        logic [53:0] replies [BATCH];
        bit returned;
        real rise;
        frames[0] = make_frame(0, 1'(write), ADDR_REVISION, write ? 32'hFFFFFFFF : 32'h0);
        @(negedge core_clk);
        rise = $realtime + core_reset_cycles() * core_period;
        fork
          core_reset_pulse();
          begin
            // a read launches at the edge that samples bit 21, a write at the one that samples bit 53
            wait_until(rise + (offset - (write ? 54 : 22)) * ring_period);
            @(negedge ring_clk);
            ring_batch(frames, 1, returned, replies, 1'b1);
          end
        join
        if (returned && replies[0][0]) begin
          accepted++;
          if (!write && replies[0][32:1] != 32'd1)
            fail($sformatf("REVISION reads %h in a read %0d ring_clk cycles after a core reset", replies[0][32:1],
                           offset));
        end else begin
          if (accepted > 0)
            fail($sformatf("a %s of REVISION %0d ring_clk cycles after a core reset was refused after an earlier one",
                           access, offset));
          refused++;
        end
        if (write)
          ring_write(0, ADDR_REVISION, 32'hFFFFFFFF);
        ring_read(0, ADDR_REVISION, value);
        if (value != 32'd1)
          fail($sformatf("REVISION reads %h after a %s %0d ring_clk cycles after a core reset", value, access, offset));
      end
      $display("revision sweep: %0d %ss refused, %0d accepted", refused, access, accepted);
      if (refused == 0 || accepted == 0)
        fail($sformatf("revision sweep: the %ss did not reach the first access after the reset", access));
    end
  endtask

  // waits until count pulses of expect actions have come out, or for at most limit ticks
  task automatic wait_expected(int count, longint limit);
    real give_up = $realtime + limit * core_period;
    forever begin
      int seen = 0;
      for (int a = 0; a < act_count; a++)
        if (act_kind[a] == "expect" && pl_seen[act_first[a]])
          seen++;
      if (seen >= count || $realtime > give_up)
        break;
      #(100);
    end
    settle(20, "fit sweep", 1'b1);
  endtask

  // a lane side may stay in reset until its core side is empty, which STATUS bit 0 shows
  task automatic wait_lane_sides(real least);
    real start = $realtime;
    bit busy = 1'b1;
    wait_until(start + least);
    while (busy) begin
      logic [53:0] frames [BATCH];
      logic [53:0] replies [BATCH];
      bit returned;
      for (int hop = 1; hop <= 4; hop++)
        frames[hop - 1] = make_frame(hop, 1'b0, 16'h0200, '0);
      ring_batch(frames, 4, returned, replies);
      busy = !returned;
      for (int i = 0; i < 4; i++)
        busy |= !replies[i][0] || replies[i][1];
      if (busy && $realtime - start > 100000.0) begin
        fail("a lane side is still in reset 100 us after lane_rst_n rose");
        return;
      end
    end
    if (verbose)
      $display("lane sides out of reset %0.1f ns after lane_rst_n rose", $realtime - start);
  endtask

  task automatic sweep_lane();
    int iteration = 0;
    for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
      real end_time = $realtime + 70 * lane_period[0];
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + k, end_time - 64 * lane_period[k]);
      // the reset changes half way between lane clock edges, so that every channel samples it in the same cycle
      wait_until(end_time + offset * lane_period[0]);
      @(negedge lane_clk[0]);
      #(lane_period[0] / 4.0);
      lane_reset_pulse();
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + 4 + k, $realtime);
      wait_lane_sides(lane_late);
      for (int k = 0; k < 4; k++)
        enqueue_record(12 * iteration + 8 + k, $realtime);
      while (!lanes_idle())
        #(100);
      #(lane_settle);
      iteration++;
    end
  endtask

  task automatic read_lane_counters(output logic [31:0] values [8]);
    logic [53:0] frames [BATCH];
    logic [53:0] replies [BATCH];
    bit returned;
    bit accepted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      for (int i = 0; i < 8; i++)
        frames[i] = make_frame(1 + i % 4, 1'b0, i < 4 ? ADDR_RECORDS : ADDR_CRC_ERRORS, '0);
      ring_batch(frames, 8, returned, replies);
      accepted = returned;
      for (int i = 0; i < 8 && accepted; i++)
        accepted = replies[i][0];
      if (accepted) begin
        for (int i = 0; i < 8; i++)
          values[i] = replies[i][32:1];
        return;
      end
      repeat (10) @(negedge ring_clk);
    end
    fail("lane counters never read");
    $display("BENCH FAIL");
    $finish;
  endtask

  // lane_rst_n is first sampled low at the rising edge that is offset edges before word 63 of a record on every
  // lane, so the record is committed for a negative offset and dropped without a count otherwise
  task automatic sweep_edge();
    int iteration = 0;
    logic [31:0] counted [8];
    logic [31:0] recounted [8];
    for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
      real edge_zero;
      int committed = offset < 0 ? 1 : 0;
      read_lane_counters(counted);
      for (int k = 0; k < 4; k++)
        enqueue_record(4 * iteration + k, $realtime);
      while (rec_first_edge[4 * iteration] < 0.0)
        @(posedge lane_clk[0]);
      for (int k = 1; k < 4; k++)
        if (rec_first_edge[4 * iteration + k] != rec_first_edge[4 * iteration])
          fail($sformatf("lane %0d started its record at %0.1f ns, lane 0 at %0.1f ns", k,
                         rec_first_edge[4 * iteration + k], rec_first_edge[4 * iteration]));
      edge_zero = rec_first_edge[4 * iteration] + (63 - offset) * lane_period[0];
      wait_until(edge_zero - lane_period[0] / 4.0);
      lane_reset_pulse();
      wait_lane_sides(lane_late);
      read_lane_counters(recounted);
      for (int channel = 0; channel < 4; channel++) begin
        if (recounted[channel] - counted[channel] != 32'(committed))
          fail($sformatf("hop %0d counted %0d records for word 63 at edge %0d of a lane reset, expected %0d",
                         channel + 1, recounted[channel] - counted[channel], offset, committed));
        if (recounted[4 + channel] != counted[4 + channel])
          fail($sformatf("hop %0d counted %0d CRC errors for a record cut by a lane reset", channel + 1,
                         recounted[4 + channel] - counted[4 + channel]));
      end
      iteration++;
    end
  endtask

  // n counts ring_clk cycles from the rising edge that samples a write frame's first bit to the first one that
  // samples ring_rst_n low; near each node's limit the write goes to that node
  task automatic sweep_ring();
    logic [31:0] old_value [5];
    logic [31:0] value;
    int last = ring_latency + sweep_last;
    int iteration = 0;
    ring_read(0, 16'h0003, old_value[0]);
    for (int hop = 1; hop <= 4; hop++)
      ring_read(hop, 16'(2 * 201 + 1), old_value[hop]);
    for (int offset = sweep_first; offset <= last; offset += sweep_step) begin
      int n = 54 + offset;
      int hop = (n >= 43 && n < 118) ? (n - 43) / 15 : 4 * (iteration % 2);
      logic [31:0] written = hop > 0 ? 32'hC0DE0000 + 32'(iteration) : 32'(100 + iteration);
      logic [15:0] address = hop > 0 ? 16'(2 * 201 + 1) : 16'h0003;
      bit carried = n >= 15 * hop + 52;
      bit either = n == 15 * hop + 51;
      real end_time;
      logic [53:0] frames [BATCH];
      logic [53:0] replies [BATCH];
      bit returned;
      if (hop > 0)
        ring_write(hop, 16'(2 * 201), 32'h0BADF00D);
      @(negedge ring_clk);
      end_time = $realtime + 54 * ring_period;
      fork
        ring_send(make_frame(hop, 1'b1, address, written));
        begin
          wait_until(end_time + offset * ring_period - ring_period / 2);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (20) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          ring_received = ring_sent;
        end
      join
      frames[0] = make_frame(hop, 1'b0, address, '0);
      ring_batch(frames, 1, returned, replies, 1'b1);
      if (returned && replies[0][0]) begin
        value = replies[0][32:1];
      end else begin
        repeat (5) @(negedge ring_clk);
        ring_read(hop, address, value);
      end
      if (either ? value != old_value[hop] && value != written : value != (carried ? written : old_value[hop]))
        fail($sformatf("hop %0d address %h reads %h after a ring reset %0d cycles into its write of %h (old %h)", hop,
                       address, value, n, written, old_value[hop]));

      // the host sends a write that the reset lost again
      if (value != written) begin
        ring_write(hop, address, written);
        ring_read(hop, address, value);
        if (value != written)
          fail($sformatf("hop %0d address %h reads %h after its write of %h was repeated", hop, address, value,
                         written));
      end
      old_value[hop] = value;
      if (hop > 0) begin
        ring_read(hop, 16'(2 * 201), value);
        if (value != 32'h0BADF00D)
          fail($sformatf("template low half of hop %0d reads %h after a ring reset", hop, value));
      end
      iteration++;
    end
    $display("ring sweep: %0d resets, %0d cut frames seen", iteration, partial_frames);
  endtask

  task automatic run_sweep();
    phase_start = $realtime;
    phase_events = 0;
    if (sweep_kind == "core")
      sweep_core();
    else if (sweep_kind == "lane")
      sweep_lane();
    else if (sweep_kind == "ring")
      sweep_ring();
    else if (sweep_kind == "fit")
      sweep_fit();
    else if (sweep_kind == "edge")
      sweep_edge();
    else if (sweep_kind == "commit")
      sweep_commit();
    else if (sweep_kind == "revision")
      sweep_revision();
    else
      fail($sformatf("unknown sweep %s", sweep_kind));
    settle(phase_drain, "sweep");
    for (int a = 0; a < act_count; a++)
      if (act_kind[a] == "expect" && !pl_seen[act_first[a]])
        fail($sformatf("pulse %0d (beam %0d, time %h) of a record sent after the reset never came out", act_first[a],
                       pl_beam[act_first[a]], pl_time[act_first[a]]));
    $display("sweep %s at line %0d: %0d events, %0d truncated, in %0.1f us", sweep_kind, line_number, phase_events,
             truncated, ($realtime - phase_start) / 1000.0);
  endtask

  // counter checks

  task automatic check_counter(string kind, int hop, logic [15:0] address, longint expected, logic [15:0] other);
    logic [31:0] value;
    logic [31:0] second;
    longint seen;
    // the four channels are identical, so lanes in phase that carry the same records add the same counts
    // between a mark and the check
    if (kind == "mark" || kind == "alike") begin
      longint added [5];
      for (int channel = 1; channel <= 4; channel++) begin
        int key = channel * 65536 + int'(address);
        ring_read(channel, address, value);
        if (kind == "mark")
          alike_mark[key] = longint'(value);
        else if (!alike_mark.exists(key))
          fail($sformatf("channel register %h was not marked", address));
        else
          added[channel] = (longint'(value) - alike_mark[key]) & 64'hFFFFFFFF;
      end
      if (kind == "alike")
        for (int channel = 2; channel <= 4; channel++)
          if (added[channel] != added[1])
            fail($sformatf("channel register %h counted %0d at hop %0d and %0d at hop 1 for the same lane traffic",
                           address, added[channel], channel, added[1]));
      return;
    end
    ring_read(hop, address, value);
    seen = longint'(value);
    if (kind == "evs")
      seen = seen - events_since;
    else if (kind == "evp")
      seen = seen + phase_events;
    else if (kind == "evm")
      seen = seen - phase_events;
    else if (kind == "sum") begin
      ring_read(hop, other, second);
      seen = seen + longint'(second);
    end else if (kind != "eq" && kind != "ge")
      fail($sformatf("unknown check %s", kind));
    if (kind == "ge" ? seen < expected : seen != expected)
      fail($sformatf("register hop %0d address %h: check %s gives %0d, expected %0d (read %0d)", hop, address, kind,
                     seen, expected, value));
  endtask

  task automatic check_pulses();
    logic [31:0] value;
    longint sent = 0;
    longint accounted;
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, ADDR_PULSES, value);
      sent += longint'(value);
    end
    accounted = blocks_since;
    ring_read(0, ADDR_ABORT_DROPS, value);
    accounted += longint'(value);
    ring_read(0, ADDR_LATE, value);
    accounted += longint'(value);
    if (sent != accounted)
      fail($sformatf("channels sent %0d pulses, output and drops account for %0d", sent, accounted));
  endtask

  // script

  task automatic read_block_line(string kind);
    if (kind == "rec") begin
      int r = rec_count;
      if (r >= MAX_RECORDS) begin
        fail("too many records");
        return;
      end
      rec_lane[r] = int'(number_token());
      rec_tick[r] = number_token();
      rec_framed[r] = int'(number_token());
      for (int i = 0; i < 64; i++)
        rec_words[r][i] = 16'(hex_token());
      rec_count++;
    end else if (kind == "act") begin
      act_tick[act_count] = number_token();
      act_kind[act_count] = token();
      act_first[act_count] = number_token();
      act_second[act_count] = number_token();
      act_count++;
    end else if (kind == "pt" || kind == "pm") begin
      op_kind[op_count] = kind;
      op_hop[op_count] = int'(number_token());
      op_address[op_count] = 16'(hex_token());
      op_data[op_count] = kind == "pm" ? 32'(number_token()) : 32'(hex_token());
      op_count++;
    end else if (kind == "ev") begin
      exp_length[exp_count] = int'(number_token());
      for (int i = 0; i < exp_length[exp_count]; i++)
        exp_words[exp_count][i] = 32'(hex_token());
      exp_count++;
    end else if (kind == "pl") begin
      pl_beam[pl_count] = int'(number_token());
      pl_time[pl_count] = 40'(hex_token());
      pl_raw[pl_count] = 40'(hex_token());
      pl_flags[pl_count] = int'(number_token());
      pl_amplitude[pl_count] = 16'(hex_token());
      for (int i = 0; i < 16; i++)
        pl_area[pl_count][i] = 16'(hex_token());
      pl_seen[pl_count] = 1'b0;
      pl_count++;
    end
  endtask

  task automatic start_block(string kind);
    block_kind = kind;
    offsets_cleared = 1'b0;
    if (kind == "sweep") begin
      phase_mode = int'(number_token());
      phase_drain = number_token();
      phase_limit_us = number_token();
      sweep_kind = token();
      sweep_first = int'(number_token());
      sweep_last = int'(number_token());
      sweep_step = int'(number_token());
    end else begin
      phase_mode = int'(number_token());
      phase_drain = number_token();
      phase_limit_us = number_token();
    end
    rec_count = 0;
    exp_count = 0;
    act_count = 0;
    op_count = 0;
    for (int k = 0; k < 4; k++) begin
      lane_head[k] = 0;
      lane_tail[k] = 0;
    end
  endtask

  task automatic run_script();
    string kind;
    logic [31:0] value;
    string pending_kind = "";
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      position = 0;
      kind = token();
      if (kind == "" || kind.substr(0, 1) == "//")
        continue;

      if (kind != pending_kind && pending_kind != "") begin
        if (pending_kind == "wt")
          ring_operations(0, op_count);
        else
          ring_read_batch(op_count);
        op_count = 0;
        pending_kind = "";
      end
      if (kind == "wt" || kind == "r") begin
        if (pending_kind == "")
          op_count = 0;
        if (op_count >= BATCH && kind == "r") begin
          ring_read_batch(op_count);
          op_count = 0;
        end
        pending_kind = kind;
        op_kind[op_count] = kind;
        op_hop[op_count] = int'(number_token());
        op_address[op_count] = 16'(hex_token());
        op_data[op_count] = 32'(hex_token());
        op_count++;
        continue;
      end

      if (kind == "clk") begin
        string which = token();
        if (which == "ring") begin
          ring_period = real'(number_token()) / 1000.0;
        end else begin
          int k = int'(number_token());
          lane_period[k] = real'(number_token()) / 1000.0;
        end
      end else if (kind == "w") begin
        int hop = int'(number_token());
        logic [15:0] address = 16'(hex_token());
        ring_write(hop, address, 32'(hex_token()));
      end else if (kind == "phase" || kind == "sweep") begin
        start_block(kind);
      end else if (kind == "rec" || kind == "act" || kind == "pt" || kind == "pm" || kind == "ev" || kind == "pl") begin
        read_block_line(kind);
      end else if (kind == "go") begin
        if (block_kind == "sweep")
          run_sweep();
        else
          run_phase();
        op_count = 0;
      end else if (kind == "chk") begin
        string check = token();
        int hop = int'(number_token());
        logic [15:0] address = 16'(hex_token());
        longint expected = number_token();
        check_counter(check, hop, address, expected, 16'(hex_token()));
      end else if (kind == "long") begin
        int length = int'(number_token());
        logic [127:0] bits = hex_token();
        ring_long(length, bits, hex_token());
      end else if (kind == "chkpulses") begin
        check_pulses();
      end else if (kind == "align") begin
        align_modulus = int'(number_token());
        align_cycle = int'(number_token());
      end else if (kind == "testmode") begin
        switch_test_mode(1'(number_token()));
      end else if (kind == "chklatency") begin
        if (reset_latency[0] < 0 || reset_latency[1] < 0)
          fail("a core reset during an event was not seen in both modes");
        else if (reset_latency[1] >= reset_latency[0])
          fail($sformatf("out_valid fell %0d cycles after a core reset in test mode, %0d in functional mode", reset_latency[1],
                         reset_latency[0]));
        if (out_periods[1] < 100)
          fail($sformatf("out_clk ran only %0d periods at the core_clk rate in test mode", out_periods[1]));
      end else if (kind == "end") begin
        return;
      end else begin
        fail($sformatf("unknown line %s", line));
      end
    end
    fail("the case file ends without an end line");
  endtask

  initial begin
    string path;
    real started;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lane_late=%f", lane_late))
      lane_late = 1500.0;
    if (!$value$plusargs("lane_settle=%f", lane_settle))
      lane_settle = 3000.0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    path = {case_folder, "/", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    fork
      run_core_clock();
      run_ring_clock();
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join_none

    // power-on reset of every domain
    #(2500);
    @(negedge core_clk);
    monitor_on = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_reset_rise = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // pieces of frames that the ring sent from its power-up state before the reset reached it are discarded
    ring_received = ring_sent;
    #(3000);

    started = $realtime;
    run_script();
    settle(2000, "end of run");
    if (out_periods[0] < 100)
      fail($sformatf("out_clk ran only %0d periods at half the core_clk rate", out_periods[0]));
    $display("run took %0.1f us of simulated time, %0d truncated events", ($realtime - started) / 1000.0, truncated);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(20_000_000);
    $display("error: watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
