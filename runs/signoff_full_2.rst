make signoff from a clean build: both levels pass, flat hold misses by 6 ps
==========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 6ba894d with an empty build/, THREADS = 6 for the partition and 4 for the top, from 17:45 to 20:13 UTC. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each in both modes at every corner, and then every own check with its negative case.

Changes since runs/signoff_full_1: the partition's minimum budget for link_ready and core_rst_n (-0.05 ns, runs/beam_channel_budget_1), tie cells shared among up to eight loads at both levels, every repair margin in the settings, the ECO's per-round correlation lines, the bench of runs/bench_5, and the top's tx_clk output sinks ordered by name before the subtree halves them.

Both levels gave SIGNOFF PASS. The make target failed on one own check, check-flat-timing: hold at fast in the flat netlist of both levels is -0.006 ns (TNS -0.007 ns) in both modes, on u_record_emitter.write_data_q[25] into u_output_fifo.u_sram/A_DIN[25], a path wholly inside the top. The top's own run read the same path at +0.007 ns, and the top's ECO stage at +0.005 ns, so that stage repaired nothing: it acted only on a negative slack. Why the flat netlist reads a top-only path 0.013 ns below the top's run was not analysed; the flat check reads the same extraction and constraints, and differs in the partitions' clock trees loading the core_clk pad and trunk. The fix (commit 1babebb) repairs hold in the top's ECO stage whenever the routed figure is below the stage's margin, now 0.03 ns, and runs/signoff_full_3 reran the whole target. Its runs/signoff.csv rows were not committed.

beam_channel
------------

::

    SIGNOFF PASS beam_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    PASS  slack        30 of 30 items passed, 138 s
    PASS  drc          3 of 3 items passed, 1020 s
    setup/func/slow_1p08V_125C   +0.027 ns  core_rst_n to u_ring_node.request_addr[4]/D
    hold/func/fast_1p32V_m40C    +0.042 ns  u_record_processor.u_store.ring_wdata[16]/Q to u_store.u_memory/A_DIN[16]

Every stage of the partition gave the figures of runs/beam_channel_budget_1 to the last digit: 7_cts +0.369 ns, 8_grt +0.073 ns, routed -0.112 ns, ECO rounds -0.170 and +0.050 ns. Power 15.27 mW, static IR drop 0.064% (VDD) and 0.058% (VSS), cell area 480,395 um², wire length 1.243 m, 24,001 placed cells. The ECO stage's ten worst endpoints against signoff's slow corner (flow/correlation.py, reports/10_eco.setup.txt against timing/func/slow_1p08V_125C/sta.tsv)::

    endpoint                                          stage  signoff    shift
    u_record_processor.u_loader.load_word[2]          0.050    0.101   +0.051
    u_record_processor.u_loader.area_word[5]          0.054    0.109   +0.055
    u_ring_node.request_addr[4]                       0.067    0.027   -0.040
    u_record_processor.u_loader.load_word[4]          0.083    0.139   +0.056
    u_record_processor.u_loader.bank_ready[0]         0.111    0.122   +0.011
    u_record_processor.u_correlator.stream_lane[1]    0.139    0.213   +0.074
    u_record_processor.u_correlator.stream_lane[2]    0.153    0.226   +0.073
    u_record_processor.u_loader.load_word[3]          0.167    0.219   +0.052
    u_record_processor.u_correlator.issue_bank        0.199    0.214   +0.015
    u_record_processor.u_loader.area_word[4]          0.203    0.259   +0.056

In signoff_full_1 the same comparison read -0.004 to -0.057 ns. Nine endpoints now read better at signoff than in the stage, and request_addr[4] 0.040 ns worse, which the ECO's setup target of 0.04 ns covers.

algenib
-------

::

    SIGNOFF PASS algenib: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  slack        30 of 30 items passed, 73 s
    PASS  drc          3 of 3 items passed, 1660 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed (die_area_um2 1.0955e+07 within the goal, bench_cycles_per_record 144)
    setup/func/slow_1p08V_125C   +0.597 ns  u_clock_reset_gen.core_reset_delay[2]/Q to u_top_registers.smallest_low[9]/D
    hold/func/fast_1p32V_m40C    +0.007 ns  u_record_emitter.write_data_q[25]/Q to u_output_fifo.u_sram/A_DIN[25]

The top's stages: 7_cts +0.082 ns, 8_grt +0.092 ns, routed +0.599 ns setup, hold +0.005 ns at fast, ECO 0 nets. Ties: 3,051 sg13g2_tiehi merged into 609 and 222 sg13g2_tielo into 28. Power 93.67 mW, static IR drop 1.63% (VDD) and 0.96% (VSS), cell area 360,844 um², wire length 1.211 m. The routed stage's ten worst endpoints against signoff's slow corner (reports/9_route.setup.txt against the same sta.tsv of the top)::

    endpoint                                          stage  signoff    shift
    g_link[0].u_link_receiver.pulse_time[39]          0.599    0.657   +0.058
    g_link[0].u_link_receiver.age[15]                 0.690    0.777   +0.087
    g_link[3].u_link_receiver.age[15]                 0.775    0.861   +0.086
    g_link[0].u_link_receiver.pulse_time[38]          0.804    0.857   +0.053
    g_link[0].u_link_receiver.age[14]                 0.950    1.038   +0.088
    g_link[1].u_link_receiver.end_q[39]               0.960    0.964   +0.004
    g_link[3].u_link_receiver.age[14]                 0.971    1.051   +0.080
    u_top_registers.smallest_low[9]                   1.019    0.597   -0.422
    g_link[0].u_link_receiver.pulse_time[37]          1.019    1.072   +0.053
    u_coincidence_resolver.event_start[8]             1.040    0.844   -0.196

In signoff_full_1 the time order merge's paths shifted by -0.33 ns and the link receivers' by about ±0.1 ns. The -0.422 ns on smallest_low[9] comes from its data path, 0.415 ns longer at signoff: it runs from the core reset pipeline through 13 fanout buffers, 11 of them sg13g2_buf_1, each loaded 8 to 9% more in signoff's maximum RC extraction (0.070 against 76.4 fF on the first net) than in the stage's nominal one. A path made of wire-loaded buffers shifts the most; the slack stays at +0.597 ns.

Own checks
----------

=================== ======== ==========================================================================
check               result   figures
=================== ======== ==========================================================================
scan-shift          PASS     ten chains at the top: 4 x 3,900, 4 x 134, 2,815, 982 flops
reset-x             PASS     no control output unknown after reset
flat-timing         FAIL     func setup +0.229 ns slow, +1.960 ns fast; hold +0.028 ns slow,
                             -0.006 ns fast (write_data_q[25] to the FIFO's A_DIN[25]); shift the same
lane-spread         PASS     0.486, 0.555, 0.561, 0.485 ns slow; 0.200, 0.229, 0.229, 0.200 ns fast
output-skew         PASS     0.833 ns slow, 0.612 ns fast (out_data[0])
clock-insertion     PASS     insertion 3.974 ns, skew 0.518 ns at slow
channels            PASS     40.00 um between u_channel0 and 1 and between 2 and 3
utilization         PASS     51.98% (the wrong case, 54.31%, fails)
=================== ======== ==========================================================================

Each negative case failed, as it must. The make target ended in "make signoff: FAIL: checks/check-flat-timing exit 2".

Antennas across the partition's edge
------------------------------------

signoff's antenna check reads no antenna values in the partition's abstract, and the kit's deck counts a driver that only a higher metal joins. A stricter copy of the kit's antenna deck, which gives no credit for such a driver and counts only diodes, ran on both final GDS files by KLayout, outside the repository (18:55 to 19:01 on the partition, 19:24 to 19:43 on the chip). Both reports hold the same single gate, inside the partition: an input gate of u_pulse_buffer.u_sram near (414.9, 250.5) um in the partition's coordinates, with a cumulative ratio of 204.4 against 200 (176.4 of it on Metal3). No gate of the top or at the partitions' pins is reported. That is 2% above the rule's ratio under this stricter reading; the gate is the SRAM's own, behind the partition's Metal3 wire, and it stands as an open finding.

The partition's ``signoff run --release`` on this build passed (SIGNOFF PASS, 28 checks, record included); the top's release run was stopped once the flat check had failed.

.. image:: images/algenib_signoff_4.png
   :width: 900

.. image:: images/beam_channel_signoff_4.png
   :width: 600
