Hand-off views from the signed-off build
========================================

``make handoff`` (flow/handoff.mk) ran on the build that run signoff_full_1 left from commit 383d6e4, with ``HANDOFF_BUILD`` pointing at that build and ``HANDOFF_OUT`` at a folder of its own, on one core with one thread. The design is not signed off: the partition's run is open on one setup path (-0.077 ns at slow, func mode) and the top's run reports only a stale pending row, so the views come from the best routed databases, as the sign-off rules allow.

The GDS is the flow's final GDS of each level, with the seal ring and fill, copied and not made again. The netlists, the databases that the abstracts and timing models are written from, and the SPEF at slow, typical and fast are the ones that the sign-off command exported and extracted (build/signoff/LEVEL/layout and parasitics). The SDC of both modes are the committed constraints that the sign-off run read.

Views
-----

============ ============================================================= ===================================================================
level        views                                                         read back
============ ============================================================= ===================================================================
beam_channel GDS, LEF, netlist, SDC func and shift, SPEF and Liberty at    GDS 1,210.00 x 826.10 um with top beam_channel, netlist linked with
             slow, typ and fast                                            27,824 instances and 48 ports, LEF with 50 pins and every port a pin
algenib      GDS, LEF, netlist with beam_channel's, SDC func and shift,    GDS 6,480.00 x 1,690.56 um with top algenib, netlist linked with
             SPEF and Liberty at slow, typ and fast, pad table             133,498 instances and 89 ports, LEF with 93 pins and every signal
                                                                           pin a 70 x 70 um bond pad on TopMetal2
============ ============================================================= ===================================================================

Both SDC files of each level, every SPEF (the partition's on all four instances) and all six Liberty files read without error. The partition's models are written as the top's views are, one corner in each session from the constraints without set_driving_cell, but with the sign-off extraction of that corner. They therefore differ from the flow's own views, which read the flow's single SPEF (a lane pin's capacitance is 0.2717 pF at slow against 0.2445 pF, the 11% of the maximum RC corner).

The chip's Liberty model has no arc on out_data[15:0], out_valid and scan_out[8] at any corner. These outputs are launched by tx_clk, which is generated on the divider's mux inside the chip, and write_timing_model makes arcs only from clocks defined on a port. A timing session on the netlist confirms that scan_out[8] starts at u_output_port.out_data_q[0] on tx_clk. The target writes algenib/timing_model_notes.txt with the list. The output skew reports and the flat netlists with their SPEF and SDC stand in for those arcs.

Pad order
---------

The pad table (doc/pad_table.rst) was written by flow/handoff/pad_table.tcl from the routed top. It lists 111 pads: 70 south, 37 north, 2 east and 2 west. The pad order check passes on the routed top and on the placed database of the same build, and fails on the negative case, in which lane1_data[2] and lane1_data[3] trade places::

    south edge: 70 pads placed, 70 in the specification's table
    PASS pad_order: the 70 south pads stand in the specification's order
    FAIL pad_order: order 16 (x 1680.00 um): lane1_data[3] and lane1_data[2] are swapped
    check_pad_order rejected the swapped pair

Skew
----

The figures match the lane spread and output skew checks of signoff_full_1 to the picosecond. The lane figures are the largest spread over the four combinations of capture edge and data transition, always the falling edge with falling data.

=========== ========================= ========================= ==========
instance    spread at slow (ns)       spread at fast (ns)       limit (ns)
=========== ========================= ========================= ==========
u_channel0  0.495                     0.201                     0.8
u_channel1  0.571                     0.234                     0.8
u_channel2  0.614                     0.250                     0.8
u_channel3  0.494                     0.201                     0.8
=========== ========================= ========================= ==========

From reports/lane_skew_slow.rpt, the widest lane::

    input             ^^ late ^^ early  ^v late ^v early  v^ late v^ early  vv late vv early
    lane2_data[2]      -0.618   -0.967    0.025   -0.390   -1.321   -1.747   -0.678   -1.169
    lane2_data[5]      -0.747   -1.088   -0.100   -0.507   -1.455   -1.873   -0.808   -1.292
    spread vv: 0.614 ns, lane2_data[2] late against lane2_data[5] early

The host margins are taken at the falling edge of out_clk against its 4 ns of setup and 4 ns of hold, with the constraints' uncertainty and 5% OCV.

========= ================ ===================== ====================
corner    skew (ns)        host setup margin     host hold margin
========= ================ ===================== ====================
slow      0.809 (limit 1)  3.407 ns, out_data[7] 4.223 ns, out_data[0]
fast      0.604 (limit 1)  3.711 ns, out_valid   4.461 ns, out_data[0]
========= ================ ===================== ====================

Runs and failures
-----------------

=================================== =========== ===================================================================
run                                 time        result
=================================== =========== ===================================================================
first full run                      3 min 0 s   every view and report written, read-back failed on the partition's LEF
second run, read-back only          30 s        read_spef -path failed on the chip
third run, read-back only           1 min 28 s  passed
fourth run, pad table, read-back    1 min 29 s  passed, after the pad table rule compares a copy in work/
truncated beam_channel_fast.lib     1 min 36 s  failed, as it must
missing build                       under 1 s   failed, as it must
pad order check and negative case   1 s         passed, and the negative case failed as it must
=================================== =========== ===================================================================

The first read-back failed with ``FAIL read_back beam_channel: 2 faults in beam_channel.lef, first: pin VSS of beam_channel.lef is no port of the netlist``, because the exported netlist carries no supply ports. Supply pins of the abstract are now exempt from that comparison. The second failed with ``[ERROR STA-0276] path instance 'u_channel0' not found``, because a flat link leaves no instance to put the partition's SPEF under. The chip's read-back now links with its hierarchy kept. With the first 20,000 bytes of beam_channel_fast.lib alone, the target stopped with ``FAIL read_back: read_liberty .../beam_channel_fast.lib: Error: 164 ... line 724, syntax error``, and with a build that has no final GDS with ``no .../beam_channel/final.gds: run make signoff first``.

Unchecked
---------

The read-back opens each view and compares names and outlines, and no more. It does not rerun DRC, LVS or timing on the copies. With the hierarchy kept, 297 drivers show no parasitics in that session (ports, pads, unused SRAM outputs and the buffers on the partition's ports). The flat skew sessions, which read the same SPEF, found no loaded driver without parasitics. The abstracts keep the flow's blocked layers, so the die's obstruction on TopMetal2 covers its bond pads, which stay pins. The Liberty models are of the func mode only. ``make handoff`` was not run on the project's own build folder.
