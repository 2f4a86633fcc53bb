module window_loader #(
  parameter MAC_LANES = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_mode,
  input  wire                    hold,
  input  wire                    clear,
  input  wire [3:0]              commit_ptr,
  output reg  [3:0]              release_ptr,
  output wire [2:0]              load_slot,
  input  wire [15:0]             load_commit_count,
  output reg                     pb_read,
  output reg  [8:0]              pb_addr,
  input  wire [15:0]             pb_data,
  output reg  [1:0]              bank_ready,
  input  wire                    bank_start,
  input  wire                    bank_start_index,
  input  wire                    bank_free,
  input  wire                    bank_free_index,
  input  wire [1:0]              bank_rotate,
  output wire [32*MAC_LANES-1:0] bank_window,
  output reg  [5:0]              bank_class,
  output reg  [79:0]             bank_time,
  output reg  [5:0]              bank_slot,
  output reg  [31:0]             bank_commit_count,
  input  wire                    area_req,
  input  wire [2:0]              area_slot,
  output reg                     area_valid,
  output wire [15:0]             area_data
);

  reg [3:0] load_ptr;
  reg       next_bank;
  reg [1:0] bank_busy;
  reg       loading;
  reg       load_bank;
  reg [2:0] load_slot_held;
  reg [5:0] load_word;
  reg       area_active;
  reg [2:0] area_slot_held;
  reg [5:0] area_word;

  // read in flight, then its data
  reg       read_window;
  reg       read_bank;
  reg [5:0] read_word;
  reg       read_area;
  reg       read_area_last;
  reg       data_window;
  reg       data_bank;
  reg [5:0] data_word;
  reg       data_area_last;

  wire start_load = !loading && !hold && (load_ptr != commit_ptr) && !bank_busy[next_bank];
  wire issue_area = area_active;
  wire issue_window = loading && !area_active;
  wire area_end = area_word == 6'd51;
  wire load_end = load_word == 6'd35;

  assign load_slot = load_ptr[2:0];
  assign area_data = pb_data;

  // area reads take port B first, so the slot is released early
  always @(posedge clk) begin
    if (!rst_n) begin
      load_ptr <= 4'd0;
      release_ptr <= 4'd0;
      next_bank <= 1'b0;
      bank_busy <= 2'b00;
      bank_ready <= 2'b00;
      loading <= 1'b0;
      area_active <= 1'b0;
      pb_read <= 1'b0;
      read_window <= 1'b0;
      read_area <= 1'b0;
      read_area_last <= 1'b0;
      data_window <= 1'b0;
      data_area_last <= 1'b0;
      area_valid <= 1'b0;
    end else if (clear) begin
      load_ptr <= commit_ptr;
      release_ptr <= commit_ptr;
      next_bank <= 1'b0;
      bank_busy <= 2'b00;
      bank_ready <= 2'b00;
      loading <= 1'b0;
      area_active <= 1'b0;
      pb_read <= 1'b0;
      read_window <= 1'b0;
      read_area <= 1'b0;
      read_area_last <= 1'b0;
      data_window <= 1'b0;
      data_area_last <= 1'b0;
      area_valid <= 1'b0;
    end else begin
      if (start_load) begin
        loading <= 1'b1;
        load_bank <= next_bank;
        load_slot_held <= load_ptr[2:0];
        load_word <= 6'd0;
        load_ptr <= load_ptr + 4'd1;
        next_bank <= !next_bank;
      end else if (issue_window) begin
        load_word <= load_word + 6'd1;
        if (load_end) begin
          loading <= 1'b0;
        end
      end

      if (area_req) begin
        area_active <= 1'b1;
        area_slot_held <= area_slot;
        area_word <= 6'd36;
      end else if (issue_area) begin
        area_word <= area_word + 6'd1;
        if (area_end) begin
          area_active <= 1'b0;
        end
      end

      pb_read <= issue_area || issue_window;
      pb_addr <= issue_area ? {area_slot_held, area_word} : {load_slot_held, load_word};
      read_window <= issue_window;
      read_bank <= load_bank;
      read_word <= load_word;
      read_area <= issue_area;
      read_area_last <= issue_area && area_end;

      data_window <= read_window;
      data_bank <= read_bank;
      data_word <= read_word;
      area_valid <= read_area;
      data_area_last <= read_area_last;

      if (data_area_last) begin
        release_ptr <= release_ptr + 4'd1;
      end

      if (bank_free) begin
        bank_busy[bank_free_index] <= 1'b0;
      end
      if (start_load) begin
        bank_busy[next_bank] <= 1'b1;
      end

      if (bank_start) begin
        bank_ready[bank_start_index] <= 1'b0;
      end
      if (data_window && data_word == 6'd35) begin
        bank_ready[data_bank] <= 1'b1;
      end
    end
  end

  // descriptors
  wire descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (start_load || (data_window && (data_word[5:2] == 4'd0))),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  // each bank's fields are written through fixed part-selects. Yosys turns a part-select
  // target with a variable base into a shift by a negative amount, and Verilator
  // evaluates that shift wrongly in the Verilog that Yosys writes.
  always @(posedge descriptor_clk) begin
    if (start_load && !next_bank) begin
      bank_slot[2:0] <= load_ptr[2:0];
      bank_commit_count[15:0] <= load_commit_count;
    end
    if (start_load && next_bank) begin
      bank_slot[5:3] <= load_ptr[2:0];
      bank_commit_count[31:16] <= load_commit_count;
    end

    if (data_window && !data_bank) begin
      case (data_word)
        6'd0: bank_class[2:0] <= pb_data[2:0];
        6'd1: bank_time[39:32] <= pb_data[7:0];
        6'd2: bank_time[31:16] <= pb_data;
        6'd3: bank_time[15:0] <= pb_data;
        default: ;
      endcase
    end
    if (data_window && data_bank) begin
      case (data_word)
        6'd0: bank_class[5:3] <= pb_data[2:0];
        6'd1: bank_time[79:72] <= pb_data[7:0];
        6'd2: bank_time[71:56] <= pb_data;
        6'd3: bank_time[55:40] <= pb_data;
        default: ;
      endcase
    end
  end

  // sample banks: loaded by shifting in at the top, rotated while correlated
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      wire         shift_in = data_window && (data_bank == b) && (data_word[5:2] != 4'd0);
      wire         bank_clk;
      reg  [511:0] samples;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (shift_in || bank_rotate[b]),
        .test_mode (test_mode),
        .gated_clk (bank_clk)
      );

      always @(posedge bank_clk) begin
        samples <= {(bank_rotate[b] ? samples[15:0] : pb_data), samples[511:16]};
      end

      assign bank_window[16*MAC_LANES*b +: 16*MAC_LANES] = samples[16*MAC_LANES-1:0];
    end
  endgenerate

endmodule
