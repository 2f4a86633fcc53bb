Hand-off views of release 1.1
=============================

``make handoff`` (flow/handoff.mk) ran at commit 49601d2 on the build of run signoff_full_5, on one core with one thread, from 10:34 to 10:47 UTC. It wrote every view of both levels, the spare lists, the skew reports and the flat timing report, and read each back. Its negative cases ``make check-handoff-parasitics-wrong`` and ``make check-spares-wrong`` then failed as they must. Since signoff_full_5 built the layout of signoff_full_4, every figure equals that of run handoff_3.

::

    parasitics beam_channel slow: 269 unconnected, 0 pad, 0 port drivers without a wire, 0 partly annotated
    parasitics algenib slow: 1288 unconnected, 30 pad, 59 port drivers without a wire, 0 partly annotated
    PASS read_back beam_channel parasitics
    PASS read_back algenib parasitics
    PASS read_back liberty
    FAIL read_back beam_channel parasitics: 1 drivers with a wire lack parasitics over the three corners,
         first: slow: output4617/X (net link_valid) has no parasitics          (check-handoff-parasitics-wrong)
    FAIL no spare cells                                                        (check-spares-wrong)

The typical and fast corners read the same counts as the slow one. The views read back as in handoff_3: the partition's GDS of 1,210.00 x 826.10 um and its netlist of 24,817 instances and 48 ports, the chip's GDS of 6,480.00 x 1,690.56 um and its netlist of 119,378 instances and 89 ports, both abstracts with every port a pin.

Timing from the views
---------------------

``make handoff-timing`` timed the chip flat from the hand-off netlists, SPEF and SDC with the kit's Liberty, with the partition's lane-crossing and lane_rst_n bounds added as the flat timing check adds them:

::

    unannotated_drivers 0 (slow and fast, func and shift)
    func  slow setup WNS    0.162 ns      func  fast setup WNS    1.961 ns
    func  slow hold  WNS    0.103 ns      func  fast hold  WNS    0.002 ns
    shift slow setup WNS    6.572 ns      shift fast setup WNS    7.483 ns
    shift slow hold  WNS    0.103 ns      shift fast hold  WNS    0.002 ns

These equal the flat timing check of signoff_full_5.

Spares and skew
---------------

::

    level beam_channel: 250 spare cells in 25 clusters
    logic cells: 23942, farthest from a cluster: 241.7 um (delaybuf_1_rx_clk), beyond 150 um: 24
    level algenib: 180 spare cells in 18 clusters
    logic cells: 19199, farthest from a cluster: 1863.4 um (wire5619), beyond 150 um: 380
    lane 0 to 3 slow: spread 0.497, 0.563, 0.590, 0.496 ns, limit 0.800 ns, met
    lane 0 to 3 fast: spread 0.201, 0.232, 0.239, 0.201 ns, limit 0.800 ns, met
    skew slow: 0.813 ns (out_data[0]), limit 1.000 ns, met; host setup margin 3.475 ns, hold margin 4.192 ns
    skew fast: 0.606 ns (out_data[0]), limit 1.000 ns, met; host setup margin 3.735 ns, hold margin 4.452 ns

The chip's Liberty models of this commit still leave out_data[15:0], out_valid and scan_out[8] without a timing arc at every corner, as timing_model_notes.txt lists.
