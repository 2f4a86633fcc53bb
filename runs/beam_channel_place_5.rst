beam_channel placement after the window loader rewrite
======================================================

The window loader's descriptor writes now use fixed part-selects (bench_3), so the partition was synthesized (19,376 cells) and placed again with unchanged scripts. A clean clone of the same commit in CI gave the same figures.

===================== ============= ============= ==============
figure                before        after         change
===================== ============= ============= ==============
core_clk WNS (ns)     -0.181        -0.062        +0.119
core_clk TNS (ns)     -0.327        -0.267        +0.060
utilization           65.5%         65.6%
cells                 25,347        25,359
===================== ============= ============= ==============

From the placement report::

    core_clk   WNS   -0.062 ns  TNS     -0.267 ns  endpoints 7742
    rx_clk     WNS    0.726 ns  TNS      0.000 ns  endpoints 290
    ring_clk   WNS   55.125 ns  TNS      0.000 ns  endpoints 390
    cells 25359  cell area 466422 um2  macro area 181662 um2  core 988643 um2  utilization 65.6%

The change of 0.12 ns comes from a different placement of the same kind of logic rather than from the rewrite, whose logic is equal. The figure is within the placed target of -0.43 ns.

.. image:: images/beam_channel_place_5.png
   :width: 600
