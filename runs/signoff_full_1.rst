make signoff from a clean build, both levels
============================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 383d6e4 with an empty build/, THREADS = 6 for the partition and 4 for the top, from 11:02 to 13:24 UTC. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each in both modes at every corner, and then every own check with its negative case. Its runs/signoff.csv rows are committed. An earlier start on commit 98b6cc2 stopped at once: build/signoff did not exist in a clean build, so the partition's log could not be written (fixed in 2b53ebd).

Changes since the last recorded runs (runs/beam_channel_signoff_2, runs/algenib_signoff_1 and 2):

- the SRAMs' clock pins leave the latest register arrival (runs/beam_channel_eco_1);
- the ECO stage ends its rounds when a repair stops with an error (runs/beam_channel_eco_1);
- fill: the large boxes lie along each layer's routing direction, 1 x 4 um strips follow, the small pieces are placed from eight origins, and the pad cells take Metal2 fill;
- the core_clk chains' scan outputs are timed in func mode by a multicycle path of two periods with its proof in constraints/algenib_func.sdc, in place of a negative output delay that no port budget could express.

beam_channel
------------

::

    SIGNOFF OPEN beam_channel (not signed off): 26 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    OPEN  slack        29 of 30 items passed
          fail setup/func/slow_1p08V_125C: -0.077267 ns (at least 0), link_ready to u_record_processor.u_sender.link_data[5]/D;
          1 of 8583 endpoints miss
    PASS  drc          3 of 3 items passed, 800 s
    PASS  lvs          11 of 11 items passed

Figures: setup -0.077 ns at slow (func), +1.48 ns at fast; hold +0.031 ns; power 15.27 mW (clock 6.26 mW); static IR drop 0.10% (1.22 mV); wire length 1.24 m, 183,480 vias; utilization 69.8%; 0 DRC violations. The miss moved from the pulse buffer's read data to the link_ready input path; runs/beam_channel_eco_1 gives the cause. Global density of the partition's GDS (flow/gds/density.py): Metal2 29.6%, Metal3 31.2%, Metal4 39.3%, Metal5 42.3%; its fill covers 15.1, 12.4, 27.1 and 31.1% of the outline (27.3, 28.7, 35.9 and 39.4% total before).

algenib
-------

::

    SIGNOFF FAIL algenib (not signed off): 27 passed; failed: drc; open: levels
    FAIL  drc          3 of 4 items passed, 1852 s
          fail pending/rule/*: nothing fails under the pending row algenib:drc:rule/*: remove the row
    OPEN  levels       0 of 1 items passed
          fail beam_channel: build/signoff/beam_channel/report.json says OPEN
    PASS  slack        30 of 30 items passed
    PASS  sdc          25 of 25 items passed
    PASS  lvs          24 of 24 items passed

drc found no violation: its only failing item is the pending row on metal density, which nothing fails under any more, and the row is removed from signoff/pending. levels is open because the partition is open. Figures: setup +0.562 ns and hold +0.029 ns over both modes and every corner; power 93.66 mW (SRAM 61.08 mW, pads 10.76 mW); static IR drop 1.63% (19.6 mV); wire length 1.18 m, 153,344 vias; 0 DRC violations. Global density of the GDS (flow/gds/density.py): Activ 38.3%, GatPoly 16.9%, Metal1 43.2%, Metal2 45.5% (31.9% before), Metal3 47.6%, Metal4 51.0%, Metal5 52.3%, TopMetal1 42.6%, TopMetal2 46.4%, every metal between the deck's 35% and 60%. The top's ECO stage repaired hold from -0.003 to +0.029 ns at fast and rerouted 24 nets.

Own checks
----------

=================== ======== ==========================================================================
check               result   figures
=================== ======== ==========================================================================
scan-shift          PASS     ten chains: 4 x 3,900, 4 x 134, 2,815, 982 flops
reset-x             PASS     no control output unknown after reset
flat-timing         PASS     func setup +0.064 ns slow, +1.962 ns fast; hold +0.067 ns slow, +0.013 ns fast;
                             shift setup +6.631 ns, hold +0.013 ns
lane-spread         PASS     0.495, 0.571, 0.614, 0.494 ns slow; 0.201, 0.234, 0.250, 0.201 ns fast
output-skew         PASS     0.809 ns slow, 0.604 ns fast (out_data[0])
clock-insertion     PASS     insertion 4.004 ns, skew 0.485 ns at slow (0.562 ns before)
channels            PASS     40.00 um between u_channel0 and 1 and between 2 and 3
utilization         PASS     51.98% (the wrong case, 54.31%, fails)
=================== ======== ==========================================================================

Each negative case failed, as it must. Flat timing now passes: the partition's link_ready budget of 3.5 ns is wider than the top's own path into that pin, so the path that the partition's run misses by 0.077 ns meets in the flat netlist. The flat_timing row is removed from signoff/pending.

The make target itself ends in "make signoff: FAIL: algenib exit 1; beam_channel not signed off; algenib not signed off", as it must while anything is open.

.. image:: images/algenib_signoff_3.png
   :width: 900

.. image:: images/beam_channel_signoff_3.png
   :width: 600
