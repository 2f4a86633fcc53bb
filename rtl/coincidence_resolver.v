module coincidence_resolver (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] merge_wait,
  input  wire        in_flight,
  input  wire        holding,

  input  wire        pulse_valid,
  input  wire [1:0]  pulse_beam,
  input  wire [39:0] pulse_time,
  input  wire [39:0] pulse_end,
  input  wire        pulse_unresolved,
  input  wire        pulse_doublet,
  input  wire [15:0] pulse_amplitude,

  output wire        command_valid,
  output wire        command_commit,
  output wire        command_rewind,
  output wire [1:0]  command_action,
  output wire [1:0]  command_beam,
  output wire [39:0] command_time,
  output wire        command_unresolved,
  output wire        command_doublet,
  output wire [15:0] command_amplitude,

  output wire        count_event,
  output wire        count_abort,
  output wire        count_late,
  output wire [2:0]  count_abort_drops
);

  localparam IDLE     = 2'd0;
  localparam OPEN     = 2'd1;
  localparam ABORTING = 2'd2;

  localparam ACTION_NONE = 2'd0;
  localparam ACTION_OPEN = 2'd1;
  localparam ACTION_JOIN = 2'd2;
  localparam ACTION_DROP = 2'd3;

  reg [1:0]  state;
  reg [39:0] event_start;
  reg [39:0] event_end;
  reg [3:0]  beams;
  reg [2:0]  pulses;
  reg [15:0] quiet;

  // window compares on registered inputs
  wire [39:0] from_start = pulse_time - event_start;
  wire [39:0] to_end     = event_end - pulse_time;
  wire        early      = from_start[39];
  wire        late_end   = to_end[39];

  wire [3:0]  beam_bit   = 4'b0001 << pulse_beam;
  wire        beam_taken = |(beams & beam_bit);
  // the quiet timeout waits while area words are still arriving, so an event is
  // never committed before its last block is written
  wire        timeout    = (quiet >= merge_wait) & ~in_flight;

  reg [1:0]  next_state;
  reg        commit;
  reg [1:0]  action;
  reg        start_event;
  reg        join_event;
  reg        extend_end;
  reg        late;
  reg        abort;
  reg        abort_drop;

  always @(*) begin
    next_state  = state;
    commit      = 1'b0;
    action      = ACTION_NONE;
    start_event = 1'b0;
    join_event  = 1'b0;
    extend_end  = 1'b0;
    late        = 1'b0;
    abort       = 1'b0;
    abort_drop  = 1'b0;
    if (pulse_valid) begin
      case (state)
        OPEN: begin
          if (early) begin
            action = ACTION_DROP;
            late   = 1'b1;
          end else if (late_end) begin
            commit      = 1'b1;
            action      = ACTION_OPEN;
            start_event = 1'b1;
          end else if (!beam_taken) begin
            action     = ACTION_JOIN;
            join_event = 1'b1;
          end else begin
            action     = ACTION_DROP;
            abort      = 1'b1;
            extend_end = 1'b1;
            next_state = ABORTING;
          end
        end
        ABORTING: begin
          if (late_end) begin
            action      = ACTION_OPEN;
            start_event = 1'b1;
            next_state  = OPEN;
          end else begin
            action     = ACTION_DROP;
            abort_drop = 1'b1;
            extend_end = 1'b1;
          end
        end
        default: begin
          action      = ACTION_OPEN;
          start_event = 1'b1;
          next_state  = OPEN;
        end
      endcase
    end else if (timeout) begin
      if (state == OPEN)
        commit = 1'b1;
      next_state = IDLE;
    end
  end

  // event window
  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      event_start <= 40'd0;
      event_end   <= 40'd0;
      beams       <= 4'd0;
      pulses      <= 3'd0;
    end else begin
      state <= next_state;
      if (start_event) begin
        event_start <= pulse_time;
        event_end   <= pulse_end;
        beams       <= beam_bit;
        pulses      <= 3'd1;
      end else if (join_event) begin
        beams  <= beams | beam_bit;
        pulses <= pulses + 3'd1;
      end else if (extend_end) begin
        event_end <= pulse_end;
      end
    end
  end

  // cycles since the last area word of the last pulse, not counted while the merge
  // holds back a head that is due
  always @(posedge clk) begin
    if (!rst_n)
      quiet <= 16'd0;
    else if (pulse_valid | in_flight | holding)
      quiet <= 16'd0;
    else if (quiet != 16'hffff)
      quiet <= quiet + 16'd1;
  end

  // command to the record emitter and counter strobes
  reg        command_valid_q;
  reg        command_commit_q;
  reg        command_rewind_q;
  reg [1:0]  command_action_q;
  reg [1:0]  command_beam_q;
  reg [39:0] command_time_q;
  reg        command_unresolved_q;
  reg        command_doublet_q;
  reg [15:0] command_amplitude_q;
  reg        count_event_q;
  reg        count_abort_q;
  reg        count_late_q;
  reg [2:0]  count_abort_drops_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q      <= 1'b0;
      command_commit_q     <= 1'b0;
      command_rewind_q     <= 1'b0;
      command_action_q     <= ACTION_NONE;
      command_beam_q       <= 2'd0;
      command_time_q       <= 40'd0;
      command_unresolved_q <= 1'b0;
      command_doublet_q    <= 1'b0;
      command_amplitude_q  <= 16'd0;
      count_event_q        <= 1'b0;
      count_abort_q        <= 1'b0;
      count_late_q         <= 1'b0;
      count_abort_drops_q  <= 3'd0;
    end else begin
      command_valid_q      <= pulse_valid | commit;
      command_commit_q     <= commit;
      command_rewind_q     <= abort;
      command_action_q     <= action;
      command_beam_q       <= pulse_beam;
      command_time_q       <= pulse_time;
      command_unresolved_q <= pulse_unresolved;
      command_doublet_q    <= pulse_doublet;
      command_amplitude_q  <= pulse_amplitude;
      count_event_q        <= commit;
      count_abort_q        <= abort;
      count_late_q         <= late;
      if (abort)
        count_abort_drops_q <= pulses + 3'd1;
      else if (abort_drop)
        count_abort_drops_q <= 3'd1;
      else
        count_abort_drops_q <= 3'd0;
    end
  end

  assign command_valid      = command_valid_q;
  assign command_commit     = command_commit_q;
  assign command_rewind     = command_rewind_q;
  assign command_action     = command_action_q;
  assign command_beam       = command_beam_q;
  assign command_time       = command_time_q;
  assign command_unresolved = command_unresolved_q;
  assign command_doublet    = command_doublet_q;
  assign command_amplitude  = command_amplitude_q;
  assign count_event        = count_event_q;
  assign count_abort        = count_abort_q;
  assign count_late         = count_late_q;
  assign count_abort_drops  = count_abort_drops_q;

endmodule
