module record_emitter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        command_valid,
  input  wire        command_commit,
  input  wire        command_rewind,
  input  wire [1:0]  command_action,
  input  wire [1:0]  command_beam,
  input  wire [39:0] command_time,
  input  wire        command_unresolved,
  input  wire        command_doublet,
  input  wire [15:0] command_amplitude,
  input  wire [4:0]  event_sequence,

  input  wire        word_valid,
  input  wire [31:0] word_data,
  input  wire        word_last,

  input  wire [9:0]  read_pointer,
  output wire        write_enable,
  output wire [8:0]  write_address,
  output wire [31:0] write_data,
  output wire [9:0]  commit_pointer,

  output wire        room,
  output wire        idle,
  output wire        pulse_done
);

  localparam ACTION_OPEN = 2'd1;
  localparam ACTION_JOIN = 2'd2;

  reg [9:0]  write_pointer;
  reg [9:0]  event_base;
  reg        keep;

  // header fields of the open event
  reg [2:0]  pulses;
  reg [7:0]  block_beams;
  reg [3:0]  unresolved_flags;
  reg [3:0]  doublet_flags;
  reg [39:0] event_time;
  reg [63:0] amplitudes;

  wire [31:0] header0 = {block_beams, pulses, unresolved_flags, doublet_flags, event_sequence, event_time[39:32]};
  wire [31:0] header1 = event_time[31:0];
  wire [31:0] header2 = amplitudes[31:0];
  wire [31:0] header3 = amplitudes[63:32];

  wire open_event  = command_valid & (command_action == ACTION_OPEN);
  wire join_event  = command_valid & (command_action == ACTION_JOIN);
  wire [1:0] block = pulses[1:0];

  // the header and event base load only on a command; every gate also opens in reset
  wire header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (command_valid | !rst_n),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    if (!rst_n) begin
      pulses           <= 3'd0;
      block_beams      <= 8'd0;
      unresolved_flags <= 4'd0;
      doublet_flags    <= 4'd0;
      event_time       <= 40'd0;
      amplitudes       <= 64'd0;
    end else if (open_event) begin
      pulses           <= 3'd1;
      block_beams      <= {command_beam, 6'd0};
      unresolved_flags <= {3'd0, command_unresolved};
      doublet_flags    <= {3'd0, command_doublet};
      event_time       <= command_time;
      amplitudes       <= {48'd0, command_amplitude};
    end else if (join_event) begin
      pulses                  <= pulses + 3'd1;
      unresolved_flags[block] <= command_unresolved;
      doublet_flags[block]    <= command_doublet;

      // blocks 1 to 3 through fixed part-selects, since block 0 is set when the event
      // opens. Yosys writes a part-select target with a variable base as a shift by a
      // negative amount, which Verilator evaluates wrongly.
      case (block)
        2'd1: begin
          block_beams[5:4]  <= command_beam;
          amplitudes[31:16] <= command_amplitude;
        end
        2'd2: begin
          block_beams[3:2]  <= command_beam;
          amplitudes[47:32] <= command_amplitude;
        end
        default: begin
          block_beams[1:0]  <= command_beam;
          amplitudes[63:48] <= command_amplitude;
        end
      endcase
    end else if (command_valid & (command_commit | command_rewind)) begin
      pulses <= 3'd0;
    end
  end

  // committed header, written into its reserved words while area words go first
  reg         commit_pending;
  reg [1:0]   commit_index;
  reg [9:0]   commit_base;
  reg [9:0]   commit_end;
  reg [127:0] commit_words;
  reg         commit_finish;
  reg [9:0]   commit_pointer_q;

  wire write_area   = word_valid & keep;
  wire write_header = commit_pending & ~write_area;
  wire commit_clk;

  always @(posedge clk) begin
    if (!rst_n)
      commit_finish <= 1'b0;
    else
      commit_finish <= write_header & (commit_index == 2'd3);
  end

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    ((command_valid & command_commit) | write_header | commit_finish | !rst_n),
    .test_mode (test_mode),
    .gated_clk (commit_clk)
  );

  always @(posedge commit_clk) begin
    if (!rst_n) begin
      commit_pending   <= 1'b0;
      commit_index     <= 2'd0;
      commit_base      <= 10'd0;
      commit_end       <= 10'd0;
      commit_words     <= 128'd0;
      commit_pointer_q <= 10'd0;
    end else begin
      if (commit_finish)
        commit_pointer_q <= commit_end;
      if (command_valid & command_commit) begin
        commit_pending <= 1'b1;
        commit_index   <= 2'd0;
        commit_base    <= event_base;
        commit_end     <= write_pointer;
        commit_words   <= {header3, header2, header1, header0};
      end else if (write_header) begin
        commit_index <= commit_index + 2'd1;
        commit_words <= {32'd0, commit_words[127:32]};
        if (commit_index == 2'd3)
          commit_pending <= 1'b0;
      end
    end
  end

  // write pointer and area words
  reg        pulse_done_q;

  always @(posedge header_clk) begin
    if (!rst_n)
      event_base <= 10'd0;
    else if (open_event & ~command_rewind)
      event_base <= write_pointer;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      keep          <= 1'b0;
      pulse_done_q  <= 1'b0;
    end else begin
      pulse_done_q <= word_valid & word_last;
      if (command_valid) begin
        if (command_rewind) begin
          write_pointer <= event_base;
          keep          <= 1'b0;
        end else if (open_event) begin
          write_pointer <= write_pointer + 10'd4;
          keep          <= 1'b1;
        end else if (join_event) begin
          keep <= 1'b1;
        end else if (command_action != 2'd0) begin
          keep <= 1'b0;
        end
      end else if (write_area) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  // registered write port
  reg        write_enable_q;
  reg [8:0]  write_address_q;
  reg [31:0] write_data_q;
  wire       write_clk;

  always @(posedge clk) begin
    if (!rst_n)
      write_enable_q <= 1'b0;
    else
      write_enable_q <= write_area | write_header;
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_area | write_header | !rst_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // out of reset the gate opens only on an area or a header write
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_address_q <= 9'd0;
      write_data_q    <= 32'd0;
    end else if (write_area) begin
      write_address_q <= write_pointer[8:0];
      write_data_q    <= word_data;
    end else begin
      write_address_q <= commit_base[8:0] + {7'd0, commit_index};
      write_data_q    <= commit_words[31:0];
    end
  end

  // room is always checked for a pulse that opens an event (12 words), because the
  // merge releases before the resolver has decided whether the pulse opens one
  reg [9:0] read_pointer_q;
  reg       room_q;

  wire [9:0] used = write_pointer - read_pointer_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= 10'd0;
      room_q         <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer;
      room_q         <= (used <= 10'd500);
    end
  end

  assign write_enable   = write_enable_q;
  assign write_address  = write_address_q;
  assign write_data     = write_data_q;
  assign commit_pointer = commit_pointer_q;
  assign room           = room_q;
  assign idle           = ~commit_pending & ~commit_finish;
  assign pulse_done     = pulse_done_q;

endmodule
