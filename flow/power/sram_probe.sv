`timescale 1ns/1ps

// a read counts as taken when a register loads the macro's output at the next edge
module channel_sram_probe (
  input wire       lane_clk,
  input wire       core_clk,
  input wire       commit,
  input wire       buffer_write,
  input wire [8:0] buffer_write_addr,
  input wire       buffer_read,
  input wire [8:0] buffer_read_addr,
  input wire       buffer_taken,
  input wire       store_enable,
  input wire       store_write,
  input wire       tap_read,
  input wire       params_read,
  input wire       coefficient_read,
  input wire       ring_read,
  input wire       store_taken
);

  real from_ns = 0.0;
  real to_ns = 1.0e12;
  longint records = 0;
  longint buffer_writes = 0;
  longint buffer_records = 0;
  longint window_loads = 0;
  longint area_passes = 0;
  longint buffer_writes_unread = 0;
  longint buffer_reads = 0;
  longint buffer_reads_window = 0;
  longint buffer_reads_area = 0;
  longint buffer_reads_untaken = 0;
  longint store_writes = 0;
  longint store_reads = 0;
  longint store_reads_tap = 0;
  longint store_reads_params = 0;
  longint store_reads_coefficient = 0;
  longint store_reads_ring = 0;
  longint store_reads_untaken = 0;
  bit buffer_pending = 0;
  bit store_pending = 0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // port A: records and writes
  always @(posedge lane_clk) begin
    if (inside_window()) begin
      records += commit;
      buffer_writes += buffer_write;
      buffer_records += buffer_write && buffer_write_addr[5:0] == 6'd0;
      buffer_writes_unread += buffer_write && buffer_write_addr[5:0] >= 6'd52;
    end
  end

  // port B and the template store
  always @(posedge core_clk) begin
    if (inside_window()) begin
      buffer_reads += buffer_read;
      window_loads += buffer_read && buffer_read_addr[5:0] == 6'd0;
      area_passes += buffer_read && buffer_read_addr[5:0] == 6'd36;
      buffer_reads_window += buffer_read && buffer_read_addr[5:0] < 6'd36;
      buffer_reads_area += buffer_read && buffer_read_addr[5:0] >= 6'd36;
      buffer_reads_untaken += buffer_pending && !buffer_taken;
      store_writes += store_enable && store_write;
      store_reads += store_enable && !store_write;
      store_reads_tap += store_enable && !store_write && tap_read;
      store_reads_params += store_enable && !store_write && params_read;
      store_reads_coefficient += store_enable && !store_write && coefficient_read && !tap_read && !params_read;
      store_reads_ring += store_enable && !store_write && ring_read;
      store_reads_untaken += store_pending && !store_taken;
    end
    buffer_pending = buffer_read;
    store_pending = store_enable && !store_write;
  end

  final begin
    $display("SRAM %m records %0d", records);
    $display("SRAM %m pulse_buffer_A writes %0d unread %0d records %0d", buffer_writes, buffer_writes_unread, buffer_records);
    $display("SRAM %m pulse_buffer_B reads %0d window %0d area %0d untaken %0d loads %0d area_passes %0d", buffer_reads, buffer_reads_window, buffer_reads_area, buffer_reads_untaken, window_loads, area_passes);
    $display("SRAM %m template_store writes %0d reads %0d tap %0d params %0d coefficient %0d ring %0d untaken %0d", store_writes, store_reads, store_reads_tap, store_reads_params, store_reads_coefficient, store_reads_ring, store_reads_untaken);
  end

endmodule

module top_sram_probe (
  input wire core_clk,
  input wire tx_clk,
  input wire fifo_write,
  input wire fifo_read,
  input wire event_commit,
  input wire event_rewind,
  input wire fifo_taken
);

  real from_ns = 0.0;
  real to_ns = 1.0e12;
  longint fifo_writes = 0;
  longint fifo_reads = 0;
  longint fifo_reads_untaken = 0;
  longint commits = 0;
  longint rewinds = 0;
  bit fifo_pending = 0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  always @(posedge core_clk) begin
    if (inside_window()) begin
      fifo_writes += fifo_write;
      commits += event_commit;
      rewinds += event_rewind;
    end
  end

  always @(posedge tx_clk) begin
    if (inside_window()) begin
      fifo_reads += fifo_read;
      fifo_reads_untaken += fifo_pending && !fifo_taken;
    end
    fifo_pending = fifo_read;
  end

  final begin
    $display("SRAM %m output_fifo_A writes %0d events %0d rewinds %0d", fifo_writes, commits, rewinds);
    $display("SRAM %m output_fifo_B reads %0d untaken %0d", fifo_reads, fifo_reads_untaken);
  end

endmodule

bind beam_channel channel_sram_probe u_channel_sram_probe (
  .lane_clk          (lane_clk),
  .core_clk          (core_clk),
  .commit            (u_lane_receiver.commit),
  .buffer_write      (u_pulse_buffer.u_sram.A_MEN && u_pulse_buffer.u_sram.A_WEN),
  .buffer_write_addr (u_pulse_buffer.u_sram.A_ADDR),
  .buffer_read       (u_pulse_buffer.u_sram.B_MEN && u_pulse_buffer.u_sram.B_REN),
  .buffer_read_addr  (u_pulse_buffer.u_sram.B_ADDR),
  .buffer_taken      (u_record_processor.u_loader.data_window || u_record_processor.u_loader.area_valid),
  .store_enable      (u_record_processor.u_store.u_memory.A_MEN),
  .store_write       (u_record_processor.u_store.u_memory.A_WEN),
  .tap_read          (u_record_processor.u_correlator.tap_read),
  .params_read       (u_record_processor.u_correlator.params_read),
  .coefficient_read  (u_record_processor.u_store.splitter_grant),
  .ring_read         (u_record_processor.u_store.ring_access && !u_record_processor.u_store.ring_write),
  .store_taken       (u_record_processor.u_correlator.fetch_tap || u_record_processor.u_correlator.params_load || u_record_processor.u_splitter.state == 4'd4 || u_record_processor.u_store.ring_read_done)
);

bind algenib top_sram_probe u_top_sram_probe (
  .core_clk     (u_output_fifo.write_clk),
  .tx_clk       (u_output_fifo.read_clk),
  .fifo_write   (u_output_fifo.u_sram.A_MEN && u_output_fifo.u_sram.A_WEN),
  .fifo_read    (u_output_fifo.u_sram.B_MEN && u_output_fifo.u_sram.B_REN),
  .event_commit (u_record_emitter.command_valid && u_record_emitter.command_commit),
  .event_rewind (u_record_emitter.command_valid && u_record_emitter.command_rewind),
  .fifo_taken   (u_output_port.fetched)
);
