{
  "top": "beam_channel",
  "files": [
    "rtl/beam_channel.v",
    "rtl/channel_registers.v",
    "rtl/clock_gate.v",
    "rtl/doublet_splitter.v",
    "rtl/gray_pointer_sync.v",
    "rtl/lane_receiver.v",
    "rtl/link_sender.v",
    "rtl/pulse_buffer.v",
    "rtl/record_processor.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/serial_divider.v",
    "rtl/slot_crossing.v",
    "rtl/sync_cell.v",
    "rtl/template_correlator.v",
    "rtl/template_store.v",
    "rtl/window_loader.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "algenib_tb",
    "files": [
      "rtl/algenib.v",
      "rtl/clock_delay.v",
      "rtl/clock_mux.v",
      "rtl/clock_reset_gen.v",
      "rtl/coincidence_resolver.v",
      "rtl/cycle_counter.v",
      "rtl/link_receiver.v",
      "rtl/output_fifo.v",
      "rtl/output_port.v",
      "rtl/pad_in.v",
      "rtl/pad_out.v",
      "rtl/pad_out_bus.v",
      "rtl/record_emitter.v",
      "rtl/time_order_merge.v",
      "rtl/top_registers.v",
      "tb/algenib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=errors",
      "+test=doublets",
      "+test=ringload",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=dark",
      "+test=merge",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/algenib_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beam_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
