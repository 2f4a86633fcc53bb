Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, ideal clocks, estimated parasitics, scan flops and clock gates in. WNS and TNS are for core_clk. Hold is the worst hold slack, with ideal clocks and before any hold repair where the run has no clock tree. Overflow and DRC count are empty until a run reaches global and detailed routing. Area is standard-cell area without the SRAMs. The sign-off runs give signoff's own figures instead: propagated clocks and extracted parasitics, the worst slack over every mode and corner, and setup taken from the slowest corner.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um²)
     - utilization
   * - `beam_channel_synth_1 <beam_channel_synth_1.rst>`_
     - beam_channel
     - synthesis
     -
     -
     -
     -
     -
     - 19,457
     - 362,092
     -
   * - `beam_channel_place_1 <beam_channel_place_1.rst>`_
     - beam_channel
     - detailed placement
     - -0.120
     - -0.326
     -
     -
     -
     - 25,445
     - 467,593
     - 78.3%
   * - `beam_channel_place_2 <beam_channel_place_2.rst>`_
     - beam_channel
     - detailed placement
     - -0.078
     - -0.289
     -
     -
     -
     - 25,483
     - 467,551
     - 65.7%
   * - `beam_channel_place_3 <beam_channel_place_3.rst>`_
     - beam_channel
     - detailed placement
     - -0.047
     - -0.149
     -
     -
     -
     - 25,448
     - 466,745
     - 65.6%
   * - `beam_channel_place_4 <beam_channel_place_4.rst>`_
     - beam_channel
     - detailed placement
     - -0.181
     - -0.327
     -
     -
     -
     - 25,347
     - 466,172
     - 65.5%
   * - `algenib_place_1 <algenib_place_1.rst>`_
     - algenib
     - detailed placement
     - -0.034
     -
     -
     -
     -
     - 12,226
     -
     -
   * - `algenib_place_2 <algenib_place_2.rst>`_
     - algenib
     - detailed placement
     - +0.017
     - 0
     - -0.537
     -
     -
     - 16,464
     - 272,583
     - 56.6% (chip)
   * - `algenib_place_3 <algenib_place_3.rst>`_
     - algenib
     - detailed placement
     - +0.031
     - 0
     - -0.570
     -
     -
     - 14,246
     -
     -
   * - `bench_1 <bench_1.rst>`_
     - algenib
     - RTL bench
     -
     -
     -
     -
     -
     -
     -
     -
   * - `bench_2 <bench_2.rst>`_
     - algenib
     - RTL bench
     -
     -
     -
     -
     -
     -
     -
     -
   * - `bench_3 <bench_3.rst>`_
     - algenib
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - `beam_channel_place_5 <beam_channel_place_5.rst>`_
     - beam_channel
     - detailed placement
     - -0.062
     - -0.267
     -
     -
     -
     - 25,359
     - 466,422
     - 65.6%
   * - `beam_channel_route_1 <beam_channel_route_1.rst>`_
     - beam_channel
     - global routing
     - -0.605
     - -4.495
     - +0.031
     - 0
     -
     - 27,384
     - 501,077
     - 69.1%
   * - `algenib_place_4 <algenib_place_4.rst>`_
     - algenib
     - detailed placement
     - +0.036
     - 0
     - -0.578
     -
     -
     - 14,226
     -
     -
   * - `beam_channel_place_6 <beam_channel_place_6.rst>`_
     - beam_channel
     - detailed placement
     - -0.193
     - -0.352
     -
     -
     -
     - 25,380
     - 466,493
     - 65.6%
   * - `algenib_place_5 <algenib_place_5.rst>`_
     - algenib
     - detailed placement
     - +0.042
     - 0
     - -0.604
     -
     -
     - 15,043
     -
     -
   * - `beam_channel_signoff_1 <beam_channel_signoff_1.rst>`_
     - beam_channel
     - GDS, full sign-off run
     - +0.075
     - 0
     - -0.740 (shift)
     - 0
     - 0
     - 27,803
     - 508,430
     - 69.8%
   * - `bench_4 <bench_4.rst>`_
     - algenib
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - `beam_channel_signoff_2 <beam_channel_signoff_2.rst>`_
     - beam_channel
     - GDS, full sign-off run, recorded
     - -0.033
     - -0.033
     - +0.036
     - 0
     - 0
     - 27,837
     - 508,890
     - 69.8%
   * - `algenib_signoff_1 <algenib_signoff_1.rst>`_
     - algenib
     - GDS, full sign-off run, recorded
     - +0.671
     - 0
     - +0.020
     - 0
     - 55 (density)
     - 22,002
     - 379,912
     - 81.3% (partitions as macros)
   * - `algenib_signoff_2 <algenib_signoff_2.rst>`_
     - both
     - GDS with denser fill, sign-off runs
     - +0.671
     - 0
     - +0.020
     - 0
     - density (top)
     - 22,002
     - 379,912
     - 81.3% (partitions as macros)
   * - `beam_channel_eco_1 <beam_channel_eco_1.rst>`_
     - beam_channel
     - clock tree to ECO, SRAM clock pins trimmed
     - -0.020
     - -0.020
     - +0.021
     - 0
     - 0
     - 27,822
     - 508,242
     - 69.8%
   * - `signoff_full_1 <signoff_full_1.rst>`_
     - both
     - make signoff from a clean build, recorded
     - -0.077 (partition), +0.562 (top)
     - -0.077
     - +0.031, +0.029
     - 0
     - 0
     - 27,822 (partition)
     - 508,242 (partition), 379,870 (top)
     - 69.8%, 81.3% (partitions as macros)
   * - `beam_channel_budget_1 <beam_channel_budget_1.rst>`_
     - beam_channel
     - full flow and sign-off run on the new link_ready budget and shared ties
     - +0.027
     - 0
     - +0.042
     - 0
     - 0
     - 24,001
     - 480,400
     -
   * - `handoff_1 <handoff_1.rst>`_
     - both
     - hand-off views, pad table and skew reports from signoff_full_1's build
     -
     -
     -
     -
     -
     -
     -
     -
   * - `bench_5 <bench_5.rst>`_
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - `signoff_full_2 <signoff_full_2.rst>`_
     - both
     - make signoff from a clean build; both levels PASS, flat hold at fast -0.006 ns
     - +0.027 (partition), +0.597 (top)
     - 0
     - +0.042, +0.007
     - 0
     - 0
     - 24,001 (partition), 19,377 (top)
     - 480,395 (partition), 360,844 (top)
     -
   * - `signoff_full_3 <signoff_full_3.rst>`_
     - both
     - make signoff from a fresh clone, recorded; SIGNOFF PASS at both levels
     - +0.027 (partition), +0.597 (top)
     - 0
     - +0.042, +0.030
     - 0
     - 0
     - 24,001 (partition), 19,382 (top)
     - 480,395 (partition), 360,926 (top)
     - 67.0%, 80.9% (partitions as macros)
   * - `handoff_2 <handoff_2.rst>`_
     - both
     - hand-off views, pad table and skew reports from signoff_full_3's build
     -
     -
     -
     -
     -
     -
     -
     -
   * - `signoff_full_4 <signoff_full_4.rst>`_
     - both
     - make signoff from a fresh clone of 6019331 (spare cells, SRAM input diodes), recorded; SIGNOFF PASS at both levels, scan shift check failed on the spare flops and passed once fixed
     - +0.081 (partition), +0.646 (top)
     - 0
     - +0.026, +0.036
     - 0
     - 0
     - 24,815 (partition), 19,909 (top)
     - 488,315 (partition), 366,006 (top)
     - 67.8%, 81.0% (partitions as macros)
   * - `handoff_3 <handoff_3.rst>`_
     - both
     - hand-off views with complete parasitics, spare lists and flat timing from signoff_full_4's build
     -
     -
     -
     -
     -
     -
     -
     -
   * - `signoff_full_5 <signoff_full_5.rst>`_
     - both
     - make signoff from a fresh clone of 49601d2, recorded; SIGNOFF PASS at both levels, every own check passing, release runs passing; release 1.1
     - +0.081 (partition), +0.646 (top)
     - 0
     - +0.026, +0.036
     - 0
     - 0
     - 24,815 (partition), 19,909 (top)
     - 488,315 (partition), 366,006 (top)
     - 67.8%, 81.0% (partitions as macros)
   * - `handoff_4 <handoff_4.rst>`_
     - both
     - hand-off views of release 1.1 from signoff_full_5's build, with their negative cases
     -
     -
     -
     -
     -
     -
     -
     -
   * - `handoff_5 <handoff_5.rst>`_
     - top
     - hand-off of signoff_full_5's build with the chip model's tx_clk arcs and the flat bounds as constraints; own checks on the changed files, with their negative cases
     - +0.162 (flat)
     - 0
     - +0.002 (flat)
     -
     -
     -
     -
     -
   * - `revision1_eco_1 <revision1_eco_1.rst>`_
     - top, revision 1
     - metal ECO on release 1.1's routed top (signoff_full_5's build): 12 spares, 48 nets routed again, masks Metal1 to Metal5 and Via1 to Via4; SIGNOFF PASS for algenib_rev1, recorded; own checks passing
     - +0.646
     - 0
     - +0.035
     -
     - 0
     - 19,909
     - 366,006
     -
   * - `signoff_full_6 <signoff_full_6.rst>`_
     - both, revision 1
     - make signoff from a fresh clone of e95668c beside the locked limits, recorded: release 1.1 rebuilt to its checksums, the revision 1 ECO, SIGNOFF PASS for beam_channel, algenib and algenib_rev1, every own check passing on both revisions, release runs passing, hand-off of both revisions; release 1.2
     - +0.081 (partition), +0.646 (top), +0.646 (revision 1)
     - 0
     - +0.026, +0.036, +0.035
     - 0
     - 0
     - 24,815 (partition), 19,909 (top)
     - 488,315 (partition), 366,006 (top)
     - 67.8%, 81.0% (partitions as macros)
   * - `bench_6 <bench_6.rst>`_
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - `beam_channel_power_1 <beam_channel_power_1.rst>`_
     - beam_channel
     - RTL for release 1.3: 13 clock gates and port A writes of words 0 to 51 only; bench, mutants, the top's bench and coverage, formal equivalence of each gated unit with revision 1, synthesis
     -
     -
     -
     -
     -
     -
     -
     -
   * - `power_baseline_1 <power_baseline_1.rst>`_
     - both, release 1.2
     - power and ir of release 1.2's build in the traffic window (1393643.295 to 1448995.665 ns), SRAM energy counted by access: 28.515 mW a partition, 180.994 mW chip, core 138.155 mW; IR drop VDD 2.43% at the top, over its 2.0% share
     -
     -
     -
     -
     -
     -
     -
     -
   * - `power_1 <power_1.rst>`_
     - both, revision 1 RTL
     - workload RTL simulation over the power window and release 1.2's windowed power reports, analysed: register banks, SRAM accesses per record, power by unit and clock, expected savings; no RTL change
     -
     -
     -
     -
     -
     -
     -
     -
   * - `clock_tree_1 <clock_tree_1.rst>`_
     - both
     - clock tree from release 1.2's placement: leaves sg13g2_buf_4, sinks on branch nets moved to leaves, partition clusters of 100 um; clock power 6.56 to 5.27 mW (partition) and 8.47 to 6.62 mW (top) at typical on the workload, flat skew at the clock tree stage 0.46 to 0.35 ns
     - +0.306 (partition), +0.392 (top)
     - 0
     - +0.021, +0.048
     -
     -
     - 24,198 (partition), 19,434 (top)
     - 479,437 (partition), 359,815 (top)
     - 66.9%, 80.9% (partitions as macros)
   * - `top_clock_gates_1 <top_clock_gates_1.rst>`_
     - top, release 1.3
     - synthesis: 43 clock gates over 2,006 of the top's flops, each unit proved equal to revision 1; bench, coverage and mutants on the locked bench (28 of 30, 19 of 20); utilization check failing at 51.74%
     -
     -
     -
     -
     -
     - 13,759
     - 254,501
     - 51.74%
   * - `algenib_clock_tree_1 <algenib_clock_tree_1.rst>`_
     - top, release 1.3
     - clock tree from the release 1.3 candidate's placement: clock gates hung on branches of the register tree, balance on registers, trial delay cells legalized, gated nets split for fanout; core_clk at slow 4.892 to 4.414 ns of insertion and 1.083 to 0.604 ns of spread at the stage, flat estimate 0.805 to 0.750 ns, which fails since the partition's view misses its gated registers
     - +0.236
     - 0
     - +0.080, +0.050
     -
     -
     - 18,432
     - 356,548
     - 80.8% (partitions as macros)
   * - `signoff_full_7 <signoff_full_7.rst>`_
     - both, release 1.3 candidate
     - make signoff from a fresh clone of 551f52d beside the lock: core power 84.77 mW in the window against a goal of 117.43 mW, partition 18.43 mW; SIGNOFF FAIL at both levels (partition antenna, fill DRC, setup, electrical; top DRC, clock fanout and slew, and the partition's run)
     - -0.020 (partition), +0.152 (top)
     - 
     - +0.036 (partition), +0.060 (top)
     - 0
     - 2 fill spacings (partition); 8 fill spacings and 4,096 metal1 pins off grid (top)
     - 25,024 (partition)
     - 487,830 (partition)
     - 67.7% (partition)
   * - `signoff_full_8 <signoff_full_8.rst>`_
     - both, release 1.3 base with the link and merge mends
     - make signoff of 03c7938, laid out from synthesis: core power 85.05 mW in the window against a goal of 117.43 mW, partition 18.54 mW; partition SIGNOFF PASS, top SIGNOFF FAIL (ring reset clock slew, one FIFO output's load); flat skew 0.749 ns over 0.7 ns
     - +0.211 (partition), +0.214 (top)
     - 0
     - +0.032 (partition), +0.059 (top)
     - 0
     - 0
     - 25,351 (partition)
     - 495,765 (partition)
     - 68.5% (partition)
   * - `signoff_full_9 <signoff_full_9.rst>`_
     - both, release 1.3 base with the top's slew and load fixes
     - make signoff of 2d07c0f, the top laid out again: core power 86.65 mW in the window, partition 18.94 mW with the new macro_mw; partition SIGNOFF PASS, top SIGNOFF FAIL on one FIFO output's load (67.34 fF against 64 fF); clock slew 112.987 ps
     - +0.211 (partition), +0.202 (top)
     - 0
     - +0.032 (partition), +0.058 (top)
     - 0
     - 0
     - 25,351 (partition)
     - 495,765 (partition)
     - 68.5% (partition)
   * - `signoff_full_10 <signoff_full_10.rst>`_
     - both, release 1.3 base with the merge room mend
     - make signoff of 548ff84, the top laid out again with its clock gates' registers brought together and slew and capacitance judged at slow in its ECO stage: partition SIGNOFF PASS; the top's run stopped on a setup miss of -0.009 ns at slow (offset register to a link receiver's corrected time); electrical, clocks, LVS, power and IR had passed
     - +0.211 (partition), -0.009 (top)
     - -0.013 (top)
     - +0.032 (partition)
     - 0
     - 0
     - 25,351 (partition)
     - 495,765 (partition)
     - 68.5% (partition)
   * - `signoff_full_11 <signoff_full_11.rst>`_
     - both, release 1.3
     - make signoff of 97e53d3 on a fresh clone from an empty build/: both levels SIGNOFF PASS and ``signoff run --release`` PASS on both; core power 86.74 mW in the window against 117.43 mW, partition 18.94 mW; flat skew 0.558 ns; every own check passes; hand-off views and release checksums written
     - +0.211 (partition), +0.311 (top)
     - 0
     - +0.032 (partition), +0.061 (top)
     - 0
     - 0
     - 25,351 (partition)
     - 495,765 (partition)
     - 68.5% (partition)
   * - `signoff_full_12 <signoff_full_12.rst>`_
     - both, release 1.3 with the top's ring 5 um apart
     - make signoff of bfc8783 from an empty build/, the top's run and the power settings check again at 928652a after make power-settings: both levels SIGNOFF PASS and ``signoff run --release`` PASS on both; TM2.bR 0 markers on the top's GDS (make check-wide-space), where commit c0b43de's power grid reads 2; core power 86.74 mW; every own check passes; the partition byte for byte release 1.3's
     - +0.211 (partition), +0.354 (top)
     - 0
     - +0.032 (partition), +0.062 (top)
     - 0
     - 0
     - 25,351 (partition)
     - 495,765 (partition)
     - 68.5% (partition)
