beam_channel placement with pins inside the die
===============================================

Every partition pin had been placed centred on the die edge, so half of each pin shape lay outside the die, which global routing reported (GRT-0036, beam_channel_route_1) and signoff's routing check rejects. The pins are now placed with place_pin -force_to_die_boundary, on the boundary inside the die, 0.6 um from where they were. The floorplan check gained an item that fails on any pin shape outside the die. It passes here, and it failed on a scratch copy of this database with core_clk moved back onto the edge::

    FAIL pins inside: pin shapes outside the die: 1 core_clk

===================== ============= ============= ==============
figure                before        after         change
===================== ============= ============= ==============
core_clk WNS (ns)     -0.062        -0.193        -0.131
core_clk TNS (ns)     -0.267        -0.352        -0.085
utilization           65.6%         65.6%
cells                 25,359        25,380
===================== ============= ============= ==============

From the placement report::

    core_clk   WNS   -0.193 ns  TNS     -0.352 ns  endpoints 7742
    cells 25380  cell area 466493 um2  macro area 181662 um2  core 988643 um2  utilization 65.6%

The pins moved by less than a micron, yet the worst slack moved by 0.13 ns. Global placement of this partition shifts that much on small changes, which is the spread to expect between runs until the long paths (the splitter's multiplier, the reset fanout) are pipelined. The figure is within the placed target of -0.43 ns.

.. image:: images/beam_channel_place_6.png
   :width: 600
