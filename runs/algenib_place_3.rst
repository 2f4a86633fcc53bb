algenib placement after the merge speed-up
==========================================

The merge fix (bench_2) changed the top's RTL. Each link receiver now holds up to 13 area beats of its head, which took the top from 12,121 to 14,246 cells at synthesis, further over the planned 11,000 (the locked size check allows 33,000). The top was synthesized and placed again with the same scripts, on partition views written from beam_channel_place_4.

=================== ============== ============
figure              before         after
=================== ============== ============
cells at synthesis  12,121         14,246
core_clk WNS (ns)   +0.017         +0.031
core_clk TNS (ns)   0              0
tx_clk WNS (ns)     +3.964         +3.506
hold (ns)           -0.537         -0.570
=================== ============== ============

From the report::

    setup core_clk     WNS   0.031 ns
    setup tx_clk       WNS   3.506 ns
    setup out_clk      WNS  -0.517 ns
    setup ring_clk     WNS  50.725 ns
    worst slack min -0.570

out_clk still misses only because the clocks are ideal (see algenib_place_2). Hold waits for the clock tree and its repair.

.. image:: images/algenib_place_3.png
   :width: 900

Not checked in this run: clock trees, routing, IR drop, flat timing with the partitions.
