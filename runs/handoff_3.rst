Hand-off views with complete parasitics
=======================================

``make handoff`` (flow/handoff.mk) ran on one core with one thread, on the build of run signoff_full_4, after its clone was moved to commit 6af074f. It wrote every view of both levels, the spare lists and the flat timing report, and read each back.

Parasitics
----------

The read-back now reads every corner's SPEF in OpenSTA, the chip's first and then the partition's once under each of u_channel0 to u_channel3. The last release's read-back linked the chip in OpenROAD with its hierarchy, which left every net that crosses a partition pin without parasitics on one side: 297 unannotated and 84 partly annotated drivers in the chip, 19 in the partition (runs/handoff_2). On release 1.0's build the new read-back annotates all of them. On this build it reads, at each of the three corners:

::

    parasitics beam_channel slow: 269 unconnected, 0 pad, 0 port drivers without a wire, 0 partly annotated
    parasitics algenib slow: 1288 unconnected, 30 pad, 59 port drivers without a wire, 0 partly annotated
    PASS read_back beam_channel parasitics
    PASS read_back algenib parasitics

No driver with a routed wire lacks parasitics. The unconnected drivers are outputs that drive no pin: 250 spare cell outputs, 16 pulse buffer port A data outputs and three unloaded buffers in each partition, and the top's 180 spare outputs and the output FIFO's 32 port A data outputs. The pad and port classes are the chip's pins, joined to their pads only by the bond pads. ``make check-handoff-parasitics-wrong`` removes the wire of link_valid from the partition's slow SPEF, and the read-back fails on it as it must:

::

    FAIL read_back beam_channel parasitics: 1 drivers with a wire lack parasitics over the three corners, first: slow: output4617/X (net link_valid) has no parasitics

Timing from the views
---------------------

``make handoff-timing`` times the chip flat from the hand-off netlists, SPEF and SDC alone with the kit's Liberty, adding the partition's lane-crossing bounds and the lane_rst_n bound as the flat timing check does. It gives the flat timing check's figures of the same build:

::

    func  slow setup WNS    0.162 ns      func  fast setup WNS    1.961 ns
    func  slow hold  WNS    0.103 ns      func  fast hold  WNS    0.002 ns
    shift slow setup WNS    6.572 ns      shift fast setup WNS    7.483 ns
    shift slow hold  WNS    0.103 ns      shift fast hold  WNS    0.002 ns

Spares and skew
---------------

::

    level beam_channel: 250 spare cells in 25 clusters
    logic cells: 23942, farthest from a cluster: 241.7 um (delaybuf_1_rx_clk), beyond 150 um: 24
    level algenib: 180 spare cells in 18 clusters
    logic cells: 19199, farthest from a cluster: 1863.4 um (wire5619), beyond 150 um: 380

``make check-spares-wrong`` runs the listing on the partition's floorplan database, which has no spares, and it fails with "FAIL no spare cells". The lane spread is 0.497, 0.563, 0.590 and 0.496 ns at slow and at most 0.239 ns at fast. The output skew is 0.813 ns at slow and 0.606 ns at fast (out_data[0]), and the host's margins at out_clk's falling edge are 3.475 ns of setup and 4.192 ns of hold at slow.

The views read back as before: the partition's GDS of 1,210.00 x 826.10 um, its netlist with 24,817 instances and 48 ports, and the chip's GDS of 6,480.00 x 1,690.56 um, its netlist with 119,378 instances and 89 ports, and every Liberty model (``PASS read_back liberty``). The pad table from the routed top equals doc/pad_table.rst and the south pad order passes. The chip's Liberty model still has no arcs on out_data[15:0], out_valid and scan_out[8].
