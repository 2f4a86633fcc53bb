Release 1.1: one clean make signoff of commit 49601d2
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 49601d2 with an empty build/, THREADS = 6 for the partition and 4 for the top, the sign-off command on cores 4 to 9, from 07:59 to 10:34 UTC (2 h 35 min). It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each in both modes at every corner, and then every own check with its negative case. It ended with "make signoff: every run and check passed". The record rewrote runs/signoff.csv with the same figures as before.

The layout is the one of run signoff_full_4 (commit 6019331): both levels' final.gds, the partition's final.odb and final.v and the top's final.def are byte for byte the same, since no stage input changed between the two commits and the flow is deterministic at a fixed thread count. The scan shift check, which had failed on the spare flops in signoff_full_4, passed here from the start.

The clone stood where no locked limits lie beside it, so the sign-off command left its lock check not applicable. ``signoff run --only lock`` on a second clone of 49601d2 placed beside them passed at both levels (2 of 2 items each): signoff/ holds the locked limits unchanged.

beam_channel
------------

::

    SIGNOFF PASS beam_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    setup/func/slow_1p08V_125C   +0.081 ns  core_rst_n to u_ring_node.request_addr[4]/D
    hold/func/fast_1p32V_m40C    +0.026 ns  u_record_processor.u_loader.bank_class[4]/Q to u_store.u_memory/A_ADDR[4]

Power 15.79 mW (clock 6.46 mW), static IR drop 0.070% (0.84 mV), cell area 488,315 um², wire length 1.255 m, 17,215 timed endpoints, 24 exceptions. ``signoff run --release`` on this build, cores 10 to 12, 09:09 to 09:30 UTC: SIGNOFF PASS, 28 checks, the record check among them.

algenib
-------

::

    SIGNOFF PASS algenib: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C   +0.646 ns  u_channel0 to g_link[0].u_link_receiver.age[15]/D
    hold/func/fast_1p32V_m40C    +0.036 ns  u_record_emitter.write_data_q[31]/Q to u_output_fifo.u_sram/A_DIN[31]

Power 95.97 mW (SRAMs and partitions 63.16 mW, pads 10.75 mW, clock 8.28 mW), static IR drop 1.57% (18.9 mV), cell area 366,006 um², wire length 1.216 m, 12,382 timed endpoints, 18 exceptions and 3 multicycle paths. ``signoff run --release`` on this build, cores 10 to 14, 10:19 to 10:43 UTC: SIGNOFF PASS, 30 checks, the record check among them.

Own checks
----------

=================== ======== ==========================================================================
check               result   figures
=================== ======== ==========================================================================
scan-shift          PASS     every chain shifts, partition alone and whole chip; 50 spare flops of the
                             partition and 236 of the chip left out of the chains
reset-x             PASS     no control output unknown after reset, RTL and synthesized netlists
flat-timing         PASS     func setup +0.162 ns slow; hold +0.103 ns slow, +0.002 ns fast;
                             shift setup +6.572 ns slow, hold as func
lane-spread         PASS     0.497, 0.563, 0.590, 0.496 ns slow; 0.201, 0.232, 0.239, 0.201 ns fast
output-skew         PASS     0.813 ns slow, 0.606 ns fast (out_data[0])
clock-insertion     PASS     insertion 4.029 ns, skew 0.483 ns at slow
channels            PASS     40.00 um between u_channel0 and 1 and between 2 and 3
utilization         PASS     51.98% (the wrong case, 54.31%, fails)
=================== ======== ==========================================================================

Each negative case failed as it must, for instance "FAIL scan-shift: beam_channel chain 1 lane: 1 of its 134 flops are not on its scan path" and "FAIL utilization: 54.31% over 52%".

Antennas
--------

``make antenna-strict`` on both final GDS files gave the readings of signoff_full_4, since the layout is the same. No SRAM input stands above 90% of the limit. The target fails on standard-cell inputs, as listed:

::

    beam_channel: worst ratio 200.3 against 200.0 (Ant.b_Metal4), gates above 90% of the limit: 10, at or above the limit: 2
        200.3 above the limit Ant.b_Metal4 Metal3 104.7 ... instance fanout5110 (sg13g2_buf_1) pin A
    algenib: worst ratio 200.3 against 200.0 (Ant.b_Metal4), gates above 90% of the limit: 20, at or above the limit: 2
        187.5 Ant.b_Metal3 Metal3 184.7 ... instance _15862_ (sg13g2_nand2b_1) pin B    (worst of the top's own cells)

The counts are of gates, two for each of the five inputs in each partition and for the five of the top's own cells; the top's reading contains the partition's.

The hand-off views of this build are recorded in run handoff_4. The pictures of signoff_full_4 (runs/images/algenib_signoff_5.png and beam_channel_signoff_5.png) show this layout, since the GDS files are the same.
