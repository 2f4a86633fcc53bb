beam_channel placement on the plan's outline
============================================

The partition was placed on the plan's outline of 1,210 x 694 um. Five runs on that outline settled the synthesis and repair settings, with core_clk figures at slow after detailed placement:

==================================================================== =========== ============
run                                                                  WNS (ns)    TNS (ns)
==================================================================== =========== ============
ripple adders, repair_design only                                    -5.22       -905
Kogge-Stone carry map in synthesis                                   -4.61       -822
plus repair_timing                                                   -0.839      -1.9
repair_timing without buffering                                      -0.792      -4.2
ABC given the driver and load                                        -1.61       -6.9
repair_timing, rebuffer chains of three or more removed, resized     -0.120      -0.326
==================================================================== =========== ============

The ripple carry of the correlator's 38-bit accumulators set the first figure, so the carry map was changed. Once the adders were fast, the worst path was the core reset's fanout, which repair_timing buffered. It then strung about 30 rebuffer cells on the splitter's product path. Removing chains of three or more buffers and resizing again gave the last row, which meets the placed target of -0.43 ns. Placement padding of one site forced global placement to a density of 0.97 and detailed placement failed on 157 cells, so the padding was removed. A VSS strap at an offset of 13.6 um met the row cut beside the pulse buffer and left 32 vias missing (PDN-0110), so the offset moved to 17.6 um.

The outline is too small. Utilization was 78.3% against the plan's 60%::

    core_clk   WNS   -0.120 ns  TNS     -0.326 ns  endpoints 7742
    cells 25405  cell area 467593 um2  macro area 181662 um2  core 829184 um2  utilization 78.3%

The floorplan check failed on utilization as it should. The plan recomputes the die height from the first synthesis, which led to the next run. Hold, congestion and IR drop were not looked at.
