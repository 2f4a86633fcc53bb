Hand-off views from the signed-off build
========================================

``make handoff`` (flow/handoff.mk) ran on one core with one thread, on the build of commit 1babebb whose partition is that of run signoff_full_2 and whose top was rebuilt from the floorplan on the ECO stage's new hold margin. That build's databases and GDS are byte for byte those of the fresh clone of run signoff_full_3 (the same md5 sums of both levels' final GDS, final.v and final.odb), and both levels pass ``signoff run`` on it.

Views
-----

============ ============================================================= ===================================================================
level        views                                                         read back
============ ============================================================= ===================================================================
beam_channel GDS, LEF, netlist, SDC func and shift, SPEF and Liberty at    GDS 1,210.00 x 826.10 um with top beam_channel, netlist linked with
             slow, typ and fast                                            24,003 instances and 48 ports, LEF with 50 pins and every port a pin
algenib      GDS, LEF, netlist with beam_channel's, SDC func and shift,    GDS 6,480.00 x 1,690.56 um with top algenib, netlist linked with
             SPEF and Liberty at slow, typ and fast, pad table             115,595 instances and 89 ports, LEF with 93 pins (four supplies)
                                                                           and every port a pin
============ ============================================================= ===================================================================

Every view read back without error (``PASS read_back beam_channel``, ``PASS read_back algenib``, ``PASS read_back liberty``). OpenSTA's SPEF read reports 19 unannotated drivers in the partition and 297 unannotated and 84 partly annotated drivers once the chip's fast SPEF and the four partition copies are read; which drivers those are was not looked into. The chip's Liberty model still has no arcs on out_data[15:0], out_valid and scan_out[8], which leave on tx_clk, a clock generated inside the chip (algenib/timing_model_notes.txt, and runs/handoff_1).

The pad table written from the routed top equals the committed doc/pad_table.rst, and the pad order report reads::

    south edge: 70 pads placed, 70 in the specification's table
    PASS pad_order: the 70 south pads stand in the specification's order

Skew
----

The figures equal those of the lane spread and output skew checks of the same build. Each lane's widest spread is the falling capture edge with falling data.

=========== ========================= ========================= ==========
instance    spread at slow (ns)       spread at fast (ns)       limit (ns)
=========== ========================= ========================= ==========
u_channel0  0.486                     0.200                     0.8
u_channel1  0.555                     0.229                     0.8
u_channel2  0.561                     0.229                     0.8
u_channel3  0.485                     0.200                     0.8
=========== ========================= ========================= ==========

The output bus against out_clk at the pins, with 5% OCV. The host's margins are taken at out_clk's falling edge against its 4 ns of setup and 4 ns of hold. From reports/output_skew_slow.rpt::

    port           launched at                             after   before    setup     hold
    out_data[0]    u_output_port.out_data_q[0]/Q           0.505    0.833    3.498    4.201
    out_data[7]    u_output_port.out_data_q[7]/Q           0.563    0.782    3.440    4.252
    out_valid      u_output_port.out_valid_q/Q             0.561    0.783    3.442    4.251
    skew slow: 0.833 ns (out_data[0]), limit 1.000 ns, met

========= ================ ===================== ====================
corner    skew (ns)        host setup margin     host hold margin
========= ================ ===================== ====================
slow      0.833 (limit 1)  3.440 ns, out_data[7] 4.201 ns, out_data[0]
fast      0.612 (limit 1)  3.723 ns, out_data[7] 4.454 ns, out_data[0]
========= ================ ===================== ====================

At slow the data pins change at most 0.563 ns after and 0.833 ns before out_clk's rising edge, at fast 0.243 and 0.612 ns.
