beam_channel clock trees and global routing
===========================================

The partition was taken from its placement (beam_channel_place_5) through clock tree synthesis and global routing with the new stages 7_cts and 8_grt. The clock tree stage builds the core_clk tree, splits lane_clk into a tree for the capture registers and one for the pulse buffer's port A, and builds the ring_clk tree, each with at most eight sinks a leaf. It then reads the SDC again with the tree built, and repairs setup and hold at the slow and fast corners. Global routing uses layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 and fails on any overflow.

============== ================== ==================== ========== ======== =============== ============
stage          core_clk WNS (ns)  core_clk TNS (ns)    hold (ns)  overflow cells           utilization
============== ================== ==================== ========== ======== =============== ============
6_place        -0.062             -0.267                                   25,359          65.6%
7_cts          -0.042             -0.042               +0.024              27,362          69.0%
8_grt          -0.605             -4.495               +0.031     0        27,384          69.1%
============== ================== ==================== ========== ======== =============== ============

Hold is the worst at the fast corner. From the clock tree report::

    core_clk  clock slow sinks  3823  latency 1.397 to 1.822 ns  spread 0.425 ns
    rx_clk    clock slow sinks   135  latency 0.907 to 1.035 ns  spread 0.128 ns
    ring_clk  clock slow sinks   195  latency 0.794 to 0.884 ns  spread 0.090 ns

Decisions from the trial runs. The lane clock's split buffers were first sg13g2_buf_8, which the tree builder treats as its own and skipped (CTS-0105), so they are sg13g2_buf_16. Repair strung 15 rebuffer cells (about 1.7 ns) on the critical path, so chains are stripped after setup repair as in placement. Stripping them inside the incremental global route grew that session to 48 GB, so setup repair at global route only resizes. A buffer distance of 200 um gave -0.059 ns after the tree against -0.114 ns with an automatic cluster diameter. scan_en reached 4,151 loads unbuffered, since case analysis hides it from repair, and it stalled antenna repair in a trial of detailed routing, so the clock tree stage now builds a fanout tree for it.

Detailed routing was not run. The stage refuses to start while setup misses by more than 0.1 ns at global route, and it misses by 0.605 ns. The worst path is the splitter's shared multiplier (u_splitter.operand_a to product, 34 gate levels, about 8.5 ns of cells at slow), which needs one more pipeline stage in the RTL. The next paths, from the correlator's accumulate control to the lane sums, lose about 0.3 ns to skew between the free tree and the lane clock gate's tree.

Also found in this run, for the next floorplan:

- every pin is centred on the die edge and so lies half outside the die (GRT-0036), which signoff's routing check will reject;
- global placement put the lane capture registers about 280 um from their pins, above the pulse buffer, and the clock tree stage moves them into the 40 um capture band after scan stitching, so the lane chain runs back to their old neighbours;
- the congestion estimate's hot spots are the north pin band west of the clock pin and the pulse buffer's pin edge.

Not checked in this run: detailed routing and its DRC count, antenna repair on routed wires, extraction, IR drop, shift-mode hold.
