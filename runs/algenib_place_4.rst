algenib placement after the emitter rewrite
===========================================

The emitter's join writes now use fixed part-selects (bench_3), and the partition's views were written again from beam_channel_place_5. The top was synthesized (14,226 cells) and placed with unchanged scripts.

=================== ============== ============
figure              before         after
=================== ============== ============
cells at synthesis  14,246         14,226
core_clk WNS (ns)   +0.031         +0.036
core_clk TNS (ns)   0              0
tx_clk WNS (ns)     +3.506         +3.264
hold (ns)           -0.570         -0.578
=================== ============== ============

From the report::

    setup core_clk     WNS   0.036 ns
    setup tx_clk       WNS   3.264 ns
    setup out_clk      WNS  -0.517 ns
    worst slack min -0.578

out_clk and hold wait for the clock tree, as in algenib_place_2.

.. image:: images/algenib_place_4.png
   :width: 900
