module link_sender #(
  parameter QUEUE_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        flush_req,
  input  wire        clear,
  input  wire [3:0]  commit_ptr,
  input  wire        beat_valid,
  input  wire [15:0] beat_data,
  input  wire        beat_first,
  input  wire        beat_last,
  input  wire        beat_record_end,
  output wire        beat_taken,
  output reg         link_valid,
  input  wire        link_ready,
  output reg         link_first,
  output reg         link_last,
  output reg  [15:0] link_data,
  output reg         link_pending,
  output reg         count_pulse,
  output reg         count_unresolved,
  output wire        idle
);

  // queue in front of the output register, a power of two entries; the splitter's
  // credits equal its entries, so it never overflows
  localparam INDEX = $clog2(QUEUE_DEPTH);

  reg [18:0]    queue [0:QUEUE_DEPTH-1];
  reg [INDEX:0] write_ptr;
  reg [INDEX:0] read_ptr;
  reg        link_record_end;
  reg        discarding;
  reg [3:0]  sent_ptr;

  wire        queue_empty = write_ptr == read_ptr;
  wire [18:0] head = queue[read_ptr[INDEX-1:0]];
  wire        head_first = head[17];
  wire        head_last = head[16];
  wire        head_record_end = head[18];
  wire        transfer = link_valid && link_ready;

  // a pulse whose beat 0 has not been shown on the link is dropped during a flush
  wire        head_discard = !queue_empty && (discarding || (flush_req && head_first));
  wire        head_present = !queue_empty && !head_discard && (!link_valid || link_ready);
  wire        sent_record = transfer && link_first && link_record_end;
  wire [3:0]  sent_next = sent_ptr + {3'd0, sent_record};

  assign beat_taken = head_discard || head_present;
  assign idle = queue_empty && !link_valid && !discarding;

  wire queue_clk;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (beat_valid) begin
      queue[write_ptr[INDEX-1:0]] <= {beat_record_end, beat_first, beat_last, beat_data};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {(INDEX+1){1'b0}};
      read_ptr <= {(INDEX+1){1'b0}};
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_last <= 1'b0;
      link_data <= 16'd0;
      link_record_end <= 1'b0;
      discarding <= 1'b0;
      sent_ptr <= 4'd0;
      link_pending <= 1'b0;
      count_pulse <= 1'b0;
      count_unresolved <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (beat_taken) begin
        read_ptr <= read_ptr + 1'b1;
      end

      if (head_present) begin
        link_valid <= 1'b1;
        link_first <= head_first;
        link_last <= head_last;
        link_data <= head[15:0];
        link_record_end <= head_record_end;
      end else if (transfer) begin
        link_valid <= 1'b0;
      end

      if (head_discard) begin
        discarding <= !head_last;
      end

      sent_ptr <= clear ? commit_ptr : sent_next;
      link_pending <= !flush_req && (commit_ptr != sent_next);
      count_pulse <= transfer && link_first;
      count_unresolved <= transfer && link_first && link_data[15];
    end
  end

endmodule
