beam_channel placement on the recomputed outline
================================================

The die height was recomputed from the first synthesis at 52% chip utilization (all standard-cell area of both levels with scan flops, plus the nine SRAMs). That gives a core of 245 rows (926.1 um), and the partitions take the gain at 1,210 x 826.1 um. The global placement target density was lowered from 0.78 to 0.68, since the cells now have room.

===================== ============ ============= ==============
figure                694 um tall  826.1 um tall change
===================== ============ ============= ==============
core_clk WNS (ns)     -0.120       -0.078        +0.042
core_clk TNS (ns)     -0.326       -0.289        +0.037
utilization           78.3%        65.7%
cells                 25,445       25,483
===================== ============ ============= ==============

From the placement report::

    core_clk   WNS   -0.078 ns  TNS     -0.289 ns  endpoints 7742
    rx_clk     WNS    0.718 ns  TNS      0.000 ns  endpoints 290
    ring_clk   WNS   54.817 ns  TNS      0.000 ns  endpoints 392
    cells 25483  cell area 467551 um2  macro area 181662 um2  core 988643 um2  utilization 65.7%

Utilization is still just above the floorplan check's range of 55% to 65%. The floorplan stage placed one tie cell for each constant pin, 4,440 in all, most of them on the reset pins of flip-flops whose synchronous reset is built in logic, which led to the next run.
