algenib first placements
========================

The top level was synthesized with beam_channel as a black box (12,226 cells, 12,107 of them standard cells, 2,385 flip-flops) and placed on the die that the first synthesis gives, 6,480 x 1,648.98 um with a 5,760 x 926.1 um core. Three runs decided the placement settings:

=================================================================== ============ =============
run                                                                 WNS (ns)     TNS (ns)
=================================================================== ============ =============
not timing driven, repair_design only, scan_en left free            -7.876       -2,860.8
event logic fenced into the top centre                              did not converge (GPL-0305)
timing driven, repair_timing, scan_en held at 0, partition LEF only -0.034
=================================================================== ============ =============

In the first run the merge's paths arrived at 15.6 ns through chains of sg13g2_buf_1. The fence could hold only the 3,710 flip-flops, since the flat netlist's gates carry no module names, and global placement diverged, so it was dropped. Timing-driven placement with repair_timing brought the top near its target, with the partitions still timed as black boxes.

Two synthesis settings were removed along the way. insbuf put buffers between the output pads and their ports, and splitnets -ports made OpenSTA stop on get_ports of a bus. scan_replace segfaulted once supply nets were connected, so it runs at the start of the floorplan stage.
