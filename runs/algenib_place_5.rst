algenib placement on the partition with pins inside its die
===========================================================

The partition's views were written again from beam_channel_place_6, and the top was placed again with unchanged scripts and RTL (14,226 cells at synthesis).

=================== ============== ============
figure              before         after
=================== ============== ============
core_clk WNS (ns)   +0.036         -0.244
core_clk TNS (ns)   0              -0.288
tx_clk WNS (ns)     +3.264         +3.569
hold (ns)           -0.578         -0.615
=================== ============== ============

The worst path is the top's own: a link receiver's corrected time to its window end (end_q = time + WINDOW), 30 cells deep::

    Startpoint  g_link[0].u_link_receiver.pulse_time[0]
    Endpoint    g_link[0].u_link_receiver.end_q[39]
                                     8.311   data arrival time
                                     8.067   data required time

The partition's views only changed the placement around it. The 40-bit addition was mapped without the parallel-prefix carry map that the partition's synthesis uses, so the top's synthesis now maps its adders the same way (Kogge-Stone), and the top was synthesized and placed again:

=================== ============== ============
figure              ripple carry   prefix carry
=================== ============== ============
cells at synthesis  14,226         15,043
core_clk WNS (ns)   -0.244         +0.042
core_clk TNS (ns)   -0.288         0
tx_clk WNS (ns)     +3.569         +3.710
hold (ns)           -0.615         -0.604
=================== ============== ============

From the report::

    setup core_clk     WNS   0.042 ns
    setup tx_clk       WNS   3.710 ns
    worst slack min -0.604

out_clk (-0.517 ns) and hold wait for the clock tree.

.. image:: images/algenib_place_5.png
   :width: 900
