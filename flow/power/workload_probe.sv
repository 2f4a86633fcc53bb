// frame strobes at the pins
module power_frame_probe (
  input wire lane0_frame,
  input wire lane1_frame,
  input wire lane2_frame,
  input wire lane3_frame
);
  always @(lane0_frame) $display("POWER frame 0 %0d %0.3f", lane0_frame, $realtime);
  always @(lane1_frame) $display("POWER frame 1 %0d %0.3f", lane1_frame, $realtime);
  always @(lane2_frame) $display("POWER frame 2 %0d %0.3f", lane2_frame, $realtime);
  always @(lane3_frame) $display("POWER frame 3 %0d %0.3f", lane3_frame, $realtime);
endmodule

// the state of one port at its clock's rising edge, as the kit's model samples it; the BIST inputs
// take the port over when BIST_EN is set, so such an edge is reported as a state of its own
module power_port_probe #(parameter string PORT = "A") (
  input wire clock,
  input wire enable,
  input wire write,
  input wire read,
  input wire bist_enable
);
  always @(posedge clock)
    if (bist_enable !== 1'b0)
      $display("POWER port %m %s bist %0.3f", PORT, $realtime);
    else if (enable !== 1'b0 || write !== 1'b0 || read !== 1'b0)
      $display("POWER port %m %s %b%b%b %0.3f", PORT, enable, write, read, $realtime);
endmodule

bind algenib power_frame_probe power_frame_probe (
  .lane0_frame (lane0_frame),
  .lane1_frame (lane1_frame),
  .lane2_frame (lane2_frame),
  .lane3_frame (lane3_frame)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist power_port_probe #("A") power_port_a (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .write       (A_WEN),
  .read        (A_REN),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist power_port_probe #("A") power_port_a (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .write       (A_WEN),
  .read        (A_REN),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist power_port_probe #("B") power_port_b (
  .clock       (B_CLK),
  .enable      (B_MEN),
  .write       (B_WEN),
  .read        (B_REN),
  .bist_enable (B_BIST_EN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist power_port_probe #("A") power_port_a (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .write       (A_WEN),
  .read        (A_REN),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist power_port_probe #("B") power_port_b (
  .clock       (B_CLK),
  .enable      (B_MEN),
  .write       (B_WEN),
  .read        (B_REN),
  .bist_enable (B_BIST_EN)
);
