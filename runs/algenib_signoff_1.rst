algenib: first full run from RTL to GDS and sign-off
====================================================

The top was built from commit 5f88229 on the frozen netlist and the new die (6,480 x 1,690.56 um), with the views of the routed partition (beam_channel_signoff_2), each corner written in a session of its own: floorplan with the pad ring and bond pads, placement, the core_clk H-tree from the north pad to the four partitions' pins with the top's registers and the output FIFO balanced to the views' latency, the tx_clk subtree of the output registers, global routing with diodes beside the partitions' pins (167), detailed routing with antenna repair, a hold ECO at the fast corner (2 buffers, 22 nets rerouted) and the GDS with the partitions', seal ring and fill. ``signoff run signoff/algenib.toml --record`` then ran every check in both modes.

=========== ================= ================= =============================================
stage       core_clk WNS (ns) hold (ns)         notes
=========== ================= ================= =============================================
8_grt       +0.072            +0.127 slow       overflow 0; insertion 4.02 ns, spread 0.66 ns
9_route     +0.610            -0.017 slow       extracted; 0 router and 0 antenna violations
final (ECO) +0.671 (sign-off) +0.020 (sign-off) hold at fast -0.003 ns repaired to +0.024 ns
=========== ================= ================= =============================================

From the run's report::

    figures: synth_cells=15016 die_area_um2=1.0955e+07 core_area_um2=5.5738e+06 cell_area_um2=3.7991e+05
             wire_length_um=1.1771e+06 power_mw=93.79 setup_slack_ns=0.67122 hold_slack_ns=0.020381
    SIGNOFF FAIL algenib (not signed off): 24 passed; failed: gatesim, equiv, rtl, drc, levels; open: sdc

Passed: lock, design, size, structure, placement, crossings, antenna, grid, parasitics, electrical, slack (all 30 items), corners, constrained, exceptions, clocks, macros, coverage, bench, power (93.79 mW, each partition at its own 15.31 mW), ir (1.63%, 19.6 mV), routing, lvs, mutants (29 of 30, 17 of 20), goals.

========== ======================================================================================================================== =======================================================================================
check      finding                                                                                                                  status
========== ======================================================================================================================== =======================================================================================
gatesim    from random starts the synthesized netlist's out_clk ran at 13.0 ns before the power-on reset reached the tx_clk divider the interface states it, and the bench checks out_clk after that reset (commit e07329f)
equiv, rtl u_channel0/scan_in[2], the ring chain's join, differs with scan_en = 0                                                   the partitions' scan inputs are held at 0 too
drc        55 density markers: Metal2 global density under 35%, Metal2 to Metal5 fill coverage under 25% in 800 um windows          open: the partition's fill needs redoing on routed data
levels     the partition's own run fails slack by 0.033 ns                                                                          open
sdc        the core_clk chains' scan outputs' two-period budget                                                                     open, tool: row
========== ======================================================================================================================== =======================================================================================

A run of ``--only bench,gatesim,equiv,rtl`` on the same layout after commit e07329f passed all four.

The project's own checks on this layout and the partition's (make checks):

===================== =============================================================================================================================================== ======
check                 figures                                                                                                                                         result
===================== =============================================================================================================================================== ======
check-scan-shift      ten chains at the chip and three in the partition shifted whole: 4 x 3,900 core, 4 x 134 lane (9 on the falling edge), 2,815 top core, 982 ring PASS
check-reset-x         no control output unknown after reset, RTL and synthesized netlists                                                                             PASS
check-lane-spread     0.607 ns at slow, 0.244 ns at fast, worst lane 2 (limit 0.8)                                                                                    PASS
check-output-skew     0.809 ns at slow, 0.604 ns at fast, with 5% OCV (limit 1.0)                                                                                     PASS
check-clock-insertion core_clk insertion 4.010 ns at slow, 1.678 ns at fast (limit 5.9); skew 0.562 ns at slow, 0.239 ns at fast (limit 0.7)                          PASS
check-channels        plain channels 40.00 um (limit 40)                                                                                                              PASS
check-utilization     51.98% on the frozen netlists (limit 52)                                                                                                        PASS
check-flat-timing     func setup at slow -0.074 ns (TNS -0.297 ns), the partition's SRAM read path in all four copies; func hold +0.014 ns at fast; shift met         FAIL
===================== =============================================================================================================================================== ======

signoff's own clock figures count otherwise than check-clock-insertion: clock_skew_ns 1.53 and clock_latency_ns 5.57 take in the tx_clk registers and the partitions' pins; its clocks check passed.

.. image:: images/algenib_signoff_1.png
   :width: 900
