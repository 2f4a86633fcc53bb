{
  "top": "algenib",
  "files": [
    "build/algenib_rev1/src/rtl/algenib.v",
    "build/algenib_rev1/src/rtl/beam_channel.v",
    "build/algenib_rev1/src/rtl/channel_registers.v",
    "build/algenib_rev1/src/rtl/clock_delay.v",
    "build/algenib_rev1/src/rtl/clock_gate.v",
    "build/algenib_rev1/src/rtl/clock_mux.v",
    "build/algenib_rev1/src/rtl/clock_reset_gen.v",
    "build/algenib_rev1/src/rtl/coincidence_resolver.v",
    "build/algenib_rev1/src/rtl/cycle_counter.v",
    "build/algenib_rev1/src/rtl/doublet_splitter.v",
    "build/algenib_rev1/src/rtl/gray_pointer_sync.v",
    "build/algenib_rev1/src/rtl/lane_receiver.v",
    "build/algenib_rev1/src/rtl/link_receiver.v",
    "build/algenib_rev1/src/rtl/link_sender.v",
    "build/algenib_rev1/src/rtl/output_fifo.v",
    "build/algenib_rev1/src/rtl/output_port.v",
    "build/algenib_rev1/src/rtl/pad_in.v",
    "build/algenib_rev1/src/rtl/pad_out.v",
    "build/algenib_rev1/src/rtl/pad_out_bus.v",
    "build/algenib_rev1/src/rtl/pulse_buffer.v",
    "build/algenib_rev1/src/rtl/record_emitter.v",
    "build/algenib_rev1/src/rtl/record_processor.v",
    "build/algenib_rev1/src/rtl/reset_sync.v",
    "build/algenib_rev1/src/rtl/ring_node.v",
    "build/algenib_rev1/src/rtl/serial_divider.v",
    "build/algenib_rev1/src/rtl/slot_crossing.v",
    "build/algenib_rev1/src/rtl/sync_cell.v",
    "build/algenib_rev1/src/rtl/template_correlator.v",
    "build/algenib_rev1/src/rtl/template_store.v",
    "build/algenib_rev1/src/rtl/time_order_merge.v",
    "build/algenib_rev1/src/rtl/top_registers.v",
    "build/algenib_rev1/src/rtl/window_loader.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane3_clk",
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
      "sync": false
    }
  ],
  "bench": {
    "top": "algenib_tb",
    "files": [
      "build/algenib_rev1/src/tb/algenib_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/algenib_rev1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/algenib_rev1/src/tests/cases",
      "+test=throughput +cases=build/algenib_rev1/src/tests/cases",
      "+test=errors +cases=build/algenib_rev1/src/tests/cases",
      "+test=doublets +cases=build/algenib_rev1/src/tests/cases",
      "+test=ringload +cases=build/algenib_rev1/src/tests/cases",
      "+test=reset_core +cases=build/algenib_rev1/src/tests/cases",
      "+test=reset_lane +cases=build/algenib_rev1/src/tests/cases",
      "+test=reset_ring +cases=build/algenib_rev1/src/tests/cases",
      "+test=reset_all +cases=build/algenib_rev1/src/tests/cases",
      "+test=dark +cases=build/algenib_rev1/src/tests/cases",
      "+test=merge +cases=build/algenib_rev1/src/tests/cases",
      "+test=wrap +cases=build/algenib_rev1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/algenib_rev1/src/model/algenib_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "beam_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/algenib_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
