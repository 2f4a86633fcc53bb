module output_port (
  input  wire        tx_clk,
  input  wire        tx_rst_n,

  input  wire [9:0]  commit_pointer,
  output wire [9:0]  read_pointer,
  output wire        read_enable,
  output wire [8:0]  read_address,
  input  wire [31:0] read_data,

  output wire        out_valid,
  output wire [15:0] out_data
);

  reg [9:0]  commit_pointer_q;
  reg [9:0]  read_pointer_q;
  reg        fetched;
  reg        low_pending;
  reg [15:0] low_half;
  reg        out_valid_q;
  reg [15:0] out_data_q;

  // a word is read while its predecessor's low half goes out, so beats follow
  // each other with no gap as long as committed words are waiting
  wire available = (read_pointer_q != commit_pointer_q);
  wire fetch     = available & ~fetched;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      commit_pointer_q <= 10'd0;
      read_pointer_q   <= 10'd0;
      fetched          <= 1'b0;
    end else begin
      commit_pointer_q <= commit_pointer;
      fetched          <= fetch;
      if (fetch)
        read_pointer_q <= read_pointer_q + 10'd1;
    end
  end

  // beats, upper half first
  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      low_pending <= 1'b0;
      low_half    <= 16'd0;
      out_valid_q <= 1'b0;
      out_data_q  <= 16'd0;
    end else if (fetched) begin
      low_pending <= 1'b1;
      low_half    <= read_data[15:0];
      out_valid_q <= 1'b1;
      out_data_q  <= read_data[31:16];
    end else if (low_pending) begin
      low_pending <= 1'b0;
      out_valid_q <= 1'b1;
      out_data_q  <= low_half;
    end else begin
      out_valid_q <= 1'b0;
      out_data_q  <= 16'd0;
    end
  end

  assign read_pointer = read_pointer_q;
  assign read_enable  = fetch;
  assign read_address = read_pointer_q[8:0];
  assign out_valid    = out_valid_q;
  assign out_data     = out_data_q;

endmodule
