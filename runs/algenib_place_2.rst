algenib placement with the partition's views
============================================

The top was placed again with beam_channel's abstract and timing views, written from the placed partition (beam_channel_place_3) one corner a session and without a driving cell, since the driving cell had put 4.6 to 13 ns of clock path into the first views. Three further changes came from this run.

- Tie cells were placed off the rows beside the fixed output registers and in the FIFO's halo, so check_power_grid found 273 unconnected instances. Tie repair now runs after global placement, and the grid check passes on VDD and VSS.
- The scan ports had invented budgets in functional mode (output 1.0 ns into 10 pF through a 16 mA pad) and set the worst slack at -0.350 ns. In functional mode they are now timed at the pin against their chain clock with no external delay, the pad's own delay into the board load counting.
- The lane reset's bound to the partitions' pins was restored.

=================== ============== ============
figure              before         after
=================== ============== ============
core_clk WNS (ns)   -0.350         +0.017
core_clk TNS (ns)   -1.735         0
=================== ============== ============

From the report::

    setup core_clk     WNS   0.017 ns
    setup tx_clk       WNS   3.964 ns
    setup out_clk      WNS  -0.517 ns
    setup rx_clk0      WNS   0.460 ns
    setup ring_clk     WNS  50.725 ns

The worst core_clk path runs from the merge's released time to the resolver's window end (33 cells deep, +0.017 ns). out_clk misses by 0.517 ns only because the clocks are ideal, and the generated clock on the port gets no latency through the delay cell and pad. With propagated clocks out_data[0] shows +3.27 ns, so the figure waits for the clock tree. Worst hold is -0.537 ns on write data into the FIFO, to be repaired after the tree. The early sign-off run on this database gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

.. image:: images/algenib_place_2.png
   :width: 900

The picture shows the south pad row (lanes 0 and 1, output, lanes 2 and 3), the four partitions, the output FIFO at the south of the top centre and the top's logic above it. Not checked in this run: clock trees, routing, IR drop, the partition's typical and fast views against a routed partition.
