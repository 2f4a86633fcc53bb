beam_channel: SRAM clock pins off the latest arrival, and the ECO stage's repair
================================================================================

The partition's only miss in runs/beam_channel_signoff_2 was the pulse buffer's read data, -0.033 ns at slow. The clock tree's latency balancer had put the SRAMs' core_clk pins behind the clock gates' subtrees, at the registers' latest arrival: 12 delay buffers ahead of the pulse buffer's B_CLK. Every path into either SRAM kept 3.6 ns or more.

Tried first: ``clock_tree_synthesis -delay_buffer_derate 0.75``. The stage log still read "Total number of delay buffers: 44", since that option scales only the macro-to-register balance, not the latency balancer's buffers, so it was taken out again.

Fix (flow/cts.tcl, trim_macro_clock_delay): after the tree, the single-fanout delay buffers nearest each SRAM clock pin are removed until the pin's latency at slow is no later than the registers' mean. From the stage log::

    core_clk: 3900 register clock pins, mean latency 1.831 ns
      u_pulse_buffer.u_sram/B_CLK at 2.001 ns: remove delaybuf_22_core_clk
      u_pulse_buffer.u_sram/B_CLK at 1.901 ns: remove delaybuf_21_core_clk
      u_pulse_buffer.u_sram/B_CLK at 1.802 ns
      u_record_processor.u_store.u_memory/A_CLK at 2.000 ns: remove delaybuf_10_core_clk
      u_record_processor.u_store.u_memory/A_CLK at 1.901 ns: remove delaybuf_9_core_clk

=========== ============================ ============================
stage       before (beam_channel_signoff_2) after
=========== ============================ ============================
7_cts       core_clk setup +0.184 ns     +0.369 ns
8_grt       +0.047 ns, overflow 0        +0.059 ns, overflow 0
9_route     +0.002 ns, hold -0.060 ns    +0.008 ns, hold -0.023 ns
=========== ============================ ============================

At global routing the read path from B_DOUT had +0.41 ns on a probe with global-route parasitics, and after the ECO stage +0.19 ns on the extraction. The register latencies at slow stay 1.430 to 1.829 ns, so the SRAM pins are inside the registers' spread.

The ECO stage then missed on another path::

    routed: setup 0.008 ns, hold fast -0.023 ns, hold slow -0.001 ns, electrical violations 6
    eco round 1: 458 nets rerouted
    after eco round 1: setup -0.023 ns, hold fast 0.021 ns, hold slow 0.155 ns, electrical violations 0
    eco round 2: 9 nets rerouted
    after eco round 2: setup -0.020 ns, hold fast 0.021 ns, hold slow 0.155 ns, electrical violations 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22273_/Y' and net '_04554_' ...

The path is link_ready into u_sender.link_data[5] and its neighbours: a 0.74 ns hold delay cell on the port, three sg13g2_buf_1 fanout buffers and an sg13g2_nor2_1 into 64 to 74 fF. Repair timed the nets that it changed on wire load models (EST-0027, "no estimated parasitics"), so round 1 reported +0.086 ns and round 2 +0.178 ns for what the extraction read at -0.023 and -0.020 ns. Three ways to give repair real wires were tried on this database, and each stopped the stage:

- ``estimate_parasitics -global_routing`` in each round: EST-0005, no global route in the session; after a full ``global_route`` first: RSZ-0074 again, on another net;
- the same before inserting the port buffers: a floating point exception in the legalizer (dpl::Opendp::pointOffMacro);
- ``estimate_parasitics -placement`` with the extraction read over it: EST-0104, inconsistent parasitics state.

What stays (commit 383d6e4): a repair that stops with an error ends the rounds once what it changed is routed and timed, and final.spef is the last extraction. The clean make signoff run (runs/signoff_full_1) ends the partition at -0.020 ns in the stage and -0.077 ns in signoff, on this path; it stays in signoff/pending.
