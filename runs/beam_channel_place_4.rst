beam_channel placement after the ring node fix
==============================================

The ring node's reset fix changed the partition's RTL, so the partition was synthesized and placed again with unchanged scripts and settings. Synthesis gave 19,377 cells (19,457 before). This run and a CI run on a clean clone of the same commit gave the same figures.

===================== ============= ============= ==============
figure                before        after         change
===================== ============= ============= ==============
core_clk WNS (ns)     -0.047        -0.181        -0.134
core_clk TNS (ns)     -0.149        -0.327        -0.178
utilization           65.6%         65.5%
cells                 25,448        25,347
===================== ============= ============= ==============

From the placement report::

    core_clk   WNS   -0.181 ns  TNS     -0.327 ns  endpoints 7742
    rx_clk     WNS    0.743 ns  TNS      0.000 ns  endpoints 290
    ring_clk   WNS   54.216 ns  TNS      0.000 ns  endpoints 390
    cells 25347  cell area 466172 um2  macro area 181662 um2  core 988643 um2  utilization 65.5%

The worst path now starts at the core_rst_n input, whose budget leaves 5.2 ns inside the partition, and fans out to the window loader's registers::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_record_processor.u_loader.load_word[5]
                                     8.264   data arrival time
                                    -0.181   slack (VIOLATED)

The figure is within the placed target of -0.43 ns. A register stage on core_rst_n inside the partition, matched by one more stage on the top's own reset pipeline so that every core register still leaves reset in the same cycle, would take this path out. The worst paths of the previous run, in the correlator's tap broadcast, are about 0.1 ns behind it.

The picture shows the template store under the north pin band (pins facing south), the pulse buffer above the south capture band (MX, pins facing north) and the logic between them.

.. image:: images/beam_channel_place_4.png
   :width: 600

Not checked in this run: hold repair, clock trees, global routing and congestion, IR drop.
