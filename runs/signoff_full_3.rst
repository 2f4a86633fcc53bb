make signoff from a fresh clone: SIGNOFF PASS at both levels
=============================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 1babebb with an empty build/, THREADS = 6 for the partition and 4 for the top, on cores 0 to 9, from 20:25 to 23:05 UTC. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each in both modes at every corner, and then every own check with its negative case. The target ended in "make signoff: every run and check passed" (exit 0). Its runs/signoff.csv rows are committed.

The one change from run signoff_full_2 is the top's ECO stage, which now repairs hold whenever the routed figure is below its margin of 0.03 ns. It read +0.005 ns at fast, inserted 5 hold buffers and rerouted 32 nets with no router or antenna violation, and ended at +0.035 ns. The partition's GDS, netlist and database have the same md5 sums as those of signoff_full_2, so the partition's flow repeats exactly.

A second build, the clone of signoff_full_2 with only the top rebuilt from its floorplan on 1babebb, ran at the same time on cores 10 to 14. Its final GDS, final.v and final.odb of both levels have the same md5 sums as this run's, and its sign-off and own-check figures are the same. ``signoff run --release`` ran on that build, at the partition on its signoff_full_2 state, which is the same content: SIGNOFF PASS at both levels, 28 checks at the partition and 30 at the top, the record check among them. ``make handoff`` ran on it too (runs/handoff_2).

beam_channel
------------

::

    SIGNOFF PASS beam_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    setup/func/slow_1p08V_125C   +0.027 ns  core_rst_n to u_ring_node.request_addr[4]/D
    hold/func/fast_1p32V_m40C    +0.042 ns  u_record_processor.u_store.ring_wdata[16]/Q to u_store.u_memory/A_DIN[16]

Power 15.27 mW (clock 6.26 mW), static IR drop 0.064% (0.77 mV, VDD), cell area 480,395 um², utilization 67.0%, wire length 1.243 m with 180,711 vias, 24,001 placed cells, 0 DRC violations. Bench 17 of 17 items through the top's bench, lines 100%, branches 99.74%, mutants 30 of 30 and 19 of 20. The correlation of its ECO stage's ten worst endpoints with signoff is the table of runs/signoff_full_2.

algenib
-------

::

    SIGNOFF PASS algenib: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    setup/func/slow_1p08V_125C   +0.597 ns  u_clock_reset_gen.core_reset_delay[2]/Q to u_top_registers.smallest_low[9]/D
    hold/func/fast_1p32V_m40C    +0.030 ns  u_record_emitter.write_data_q[15]/Q to u_output_fifo.u_sram/A_DIN[15]

Hold at fast rose from +0.007 to +0.030 ns (signoff_full_2), setup is unchanged. Power 93.67 mW (SRAMs and partitions 61.09 mW, pads 10.75 mW, clock 8.27 mW), static IR drop 1.63% (19.5 mV) on VDD and 0.96% on VSS, cell area 360,926 um², wire length 1.211 m with 152,927 vias, 19,382 placed cells, 0 DRC violations. Bench 12 runs, lines 100%, branches 98.97%, mutants 29 of 30 and 19 of 20.

Own checks
----------

=================== ======== ==========================================================================
check               result   figures
=================== ======== ==========================================================================
scan-shift          PASS     ten chains at the top: 4 x 3,900, 4 x 134, 2,815, 982 flops
reset-x             PASS     no control output unknown after reset; out_clk runs 140 and 83 edges after
                             the two core resets, RTL and netlist
flat-timing         PASS     func setup +0.229 ns slow, +1.960 ns fast; hold +0.097 ns slow,
                             +0.023 ns fast (write_data_q[15] to the FIFO's A_DIN[15]); shift setup
                             +6.516 ns slow, hold as func
lane-spread         PASS     0.486, 0.555, 0.561, 0.485 ns slow; 0.200, 0.229, 0.229, 0.200 ns fast
output-skew         PASS     0.833 ns slow, 0.612 ns fast (out_data[0])
clock-insertion     PASS     insertion 3.974 ns, skew 0.518 ns at slow
channels            PASS     40.00 um between u_channel0 and 1 and between 2 and 3
utilization         PASS     51.98% (the wrong case, 54.31%, fails)
=================== ======== ==========================================================================

Each negative case failed, as it must. Flat hold at fast is 0.007 ns below the top's own figure on the FIFO's write data, against 0.013 ns in signoff_full_2.

Figures before and after, by class of issue
-------------------------------------------

================================================ ================================== ==================================
class                                            signoff_full_1                     this run
================================================ ================================== ==================================
partition setup, slow                            -0.077 ns (link_ready, link_data)  +0.027 ns (core_rst_n)
partition hold, fast                             +0.031 ns                          +0.042 ns
top setup, slow                                  +0.562 ns                          +0.597 ns
top hold, fast                                   +0.029 ns                          +0.030 ns
flat hold, fast                                  +0.013 ns                          +0.023 ns
partition ECO stage against signoff, 10 worst    -0.004 to -0.057 ns                -0.040 to +0.074 ns
partition placed cells, tie cells                27,822, 4,582                      24,001, 808
top placed cells, tie cells                      22,001, 3,273                      19,382, 637
chip placed logic cells                          133,289                            115,386
mutant survivors                                 7 (bench_4)                        3 (bench_5)
pending rows                                     4 (after the run)                  0
================================================ ================================== ==================================

.. image:: images/algenib_signoff_4.png
   :width: 900

.. image:: images/beam_channel_signoff_4.png
   :width: 600

The pictures were drawn from this run's final DEF files by flow/algenib/picture.py and flow/picture.py; they are byte for byte the pictures of signoff_full_2, so the files of that run stand for both.
