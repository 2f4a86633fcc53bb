Metal revision 1 on release 1.1
===============================

Revision 1 adds the event sequence number and the REVISION register to the top of release 1.1 in metal and via layers alone. The ECO ran on the routed top of run signoff_full_5 (release 1.1, commit 49601d2), whose six final files matched the committed checksums (``make check-base``: "base build matches release 1.1 in 6 files"). The revision was then streamed, filled and compared with the release's masks, signed off with signoff/algenib_rev1.toml, and checked with every own check that reads the top. Everything here ran on that build on 24 December, with the ECO on four threads on cores 0 to 3.

.. image:: images/revision1_eco_1.png
   :width: 700

The picture shows the rerouted wires by layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 violet) over the top's cells in grey, north up: the REVISION decode beside the ring head at the top left, and the sequence number between the EVENTS counter and commit_words at the bottom. The used spares are drawn red.

Cause and fix
-------------

The first netlist change decoded 0x0014. Address bits 0 and 1 each drive eight loads, the fanout limit, so REVISION moved to 0x0015, whose decode the release netlist holds in three nets. The script finds every term it taps by its function over the address, request, reset and commit registers, and the equivalence check of the sign-off command confirms the result. The same check on the release netlist against the patched RTL failed on exactly the six changed registers (commit_words[12:8] and rdata_q[0]), and passed on the ECO netlist.

Routing only the touched nets with every other net held left 8 router violations after 64 iterations. Each lay at a pin where a held neighbour's wire left no legal access: a spare output under a held Metal2 wire, or a tapped net whose old access point a neighbour now blocked. A trial route of four iterations now names the held nets in those violations, and the route proper takes them along (7 nets). Both decodes of address bits [15:4] = 0x001 and one reset tree net are routed on Metal5 in the release, and a tapped net is routed again in full, so Metal5 and Via4 are among the changed layers. TopMetal1, TopMetal2, TopVia1 and TopVia2 stay frozen.

The route then left one antenna under the kit's LEF rule: the branch of EVENTS[0] to spare_002_a21oi_1/A2 ran 388 um on Metal4 and joined the counter only through Metal5, a ratio of 317.9 against 200. Jumpers on the global route did not catch it, since the global route had no such stretch. Spare buffers near the counter were tried next and gave a two-pin net with the same fault (398.8 on Metal4). The net is now routed again alone with every other net held, up to Metal4 (219.7 on Metal3, still over) and then up to Metal3, which passed.

Spares and nets
---------------

=================== ================ ================================= ===================================
spare               cell             feeds                             distance to the register
=================== ================ ================================= ===================================
spare_002_nor2_1    sg13g2_nor2_1    commit load, all five bits        127 to 165 um
spare_002_a21oi_1   sg13g2_a21oi_1   commit_words[8]                   151.8 um
spare_002_inv_1     sg13g2_inv_1     commit_words[8]                   148.3 um
spare_003_mux2_1    sg13g2_mux2_1    commit_words[9]                   149.4 um
spare_002_mux2_1    sg13g2_mux2_1    commit_words[10]                  164.4 um
spare_003_a21oi_1   sg13g2_a21oi_1   commit_words[11]                  201.8 um
spare_003_inv_1     sg13g2_inv_1     commit_words[11]                  214.8 um
spare_000_mux2_1    sg13g2_mux2_1    commit_words[12]                  191.3 um
spare_013_nor2_1    sg13g2_nor2_1    rdata_q[0], address [15:2]        80.9 um
spare_013_mux2_1    sg13g2_mux2_1    rdata_q[0], address [1:0]         72.7 um
spare_013_a21oi_1   sg13g2_a21oi_1   rdata_q[0], request out of reset  70.2 um
spare_013_inv_1     sg13g2_inv_1     rdata_q[0]                        80.3 um
=================== ================ ================================= ===================================

Twelve spares in clusters 000, 002, 003 and 013. The tapped nets, with their pins after the change and their wire after the route:

================================ =========================== ==== ==========================================
net                              function                    pins wire
================================ =========================== ==== ==========================================
EVENTS[0] to EVENTS[4]           counter bits                7-9  415 to 748 um, Metal2 to Metal4
net4051                          ~(command_valid & commit)   7    89.2 um
net4266                          core reset, active high     5    302.1 um, Metal5 44.6 um
_11485_                          address [15:4] not 0x001    5    223.1 um
_10846_                          address [3:2] not 01        4    177.1 um
_10780_                          address [1:0] not 01        5    166.1 um
_02825_                          request out of reset        3    159.8 um
================================ =========================== ==== ==========================================

48 nets were routed again: 24 new or changed nets of the logic, 12 tie nets of the four clusters, the 5 counter bits and 7 held neighbours. Every one of the 19,501 other nets has the wire of the release (``eco route: PASS``, ``untouched nets compared: 19501, differing: 0``). The router left 0 violations and check_antennas 0 violations on the touched nets. The sign-off command counted 47 nets rerouted, since one of them came back on its old wire. The whole ECO ran again from the base into another folder in 6 min 18 s and gave a final database identical to the byte.

Masks
-----

``make check-masks`` compared the revision's GDS with the release's cell by cell::

    base layers: 18, every one equal
    metal and via layers that differ: Metal1.drawing 8/0, Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0,
        Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0, Metal4.drawing 50/0,
        Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0, Metal5.filler 67/22
    PASS masks of build/algenib_rev1/final.gds against build/algenib/final.gds: 0 base-layer or cell differences,
        13 metal and via layers differ

The revision's masks are therefore Metal1 to Metal5 and Via1 to Via4. Metal1 fill is unchanged, and no fill was placed again on any other layer.

Sign-off
--------

``signoff run signoff/algenib_rev1.toml --record`` on cores 4 to 11 (29 min 32 s)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  goals        8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS algenib_rev1: 30 passed; not applicable: lock, rebuilt, faults, record

The goals read cells_added, cells_removed, cells_moved and cells_resized 0, and nets_rerouted 47 of at most 48. The first run without --record had passed the same 30 checks and failed only the record, since runs/signoff.csv had no row for algenib_rev1. The two mutant survivors are those of release 1.1, in unchanged modules.

Worst paths of the func mode, from the sign-off command's reports, before (release 1.1) and after:

================= ============ =========== =========== =====================================================
corner, check     release 1.1  revision 1  change      path
================= ============ =========== =========== =====================================================
slow, setup       +0.6459 ns   +0.6457 ns  -0.0002 ns  u_channel0 to g_link[0].u_link_receiver.age[15]
slow, hold        +0.1327 ns   +0.1308 ns  -0.0019 ns  write_data_q[31] to the output FIFO
fast, setup       +2.0008 ns   +2.0008 ns  0           lane2_data[6] to u_channel2
fast, hold        +0.0360 ns   +0.0354 ns  -0.0006 ns  write_data_q[31] to the output FIFO
================= ============ =========== =========== =====================================================

Power on the workload went from 95.966 mW to 95.970 mW.

Own checks
----------

``make signoff-revision1-checks`` on the revision's sign-off views gave PASS for each: scan shift (with the spare flops still outside the chains), reset-x on the patched RTL and on the ECO netlist with the partition's, flat timing (func setup +0.162 ns slow, hold +0.101 ns slow and +0.002 ns fast, as in release 1.1 but for the slow hold, from +0.103 ns), lane spread (0.497, 0.563, 0.590 and 0.496 ns slow, at most 0.239 ns fast), output skew (0.813 ns slow, 0.606 ns fast), clock insertion and channels. reset-x first failed to compile on the routed netlist, which holds the bond pads with no simulation model. The check now gives them an empty module.

Hand-off
--------

``make handoff`` then wrote and read back the revision's views in build/handoff/algenib_rev1 beside the release's, on cores 10 and 11::

    read build/handoff/algenib_rev1/algenib.gds: top algenib, 6480.00 x 1690.56 um, 501 cells, 57 layers
    linked algenib_rev1: 119378 instances, 89 ports
    PASS read_back algenib_rev1
    parasitics algenib_rev1 slow: 1276 unconnected, 30 pad, 59 port drivers without a wire, 0 partly annotated
    PASS read_back algenib_rev1 parasitics
    read build/handoff/algenib_rev1/algenib_slow.lib: cell algenib, 100 pins, every output with an arc
    PASS read_back liberty

Twelve fewer outputs are unconnected than in release 1.1 (1,288), the outputs of the twelve spares used. The typical and fast parasitics read the same counts.

Not run here
------------

This build's base came from run signoff_full_5, so release 1.1 was not rebuilt from a fresh clone for the revision, and the sign-off command's lock check was not applicable. ``signoff run --release`` did not run on algenib_rev1.

The stricter antenna reading ran on the revision's GDS with the deck and script of make antenna-strict, by hand, since the target names the GDS top after its build folder. It found the 20 gates above 90% of the limit that release 1.1 has, with the same worst (200.3 at fanout5110/A in the partition), and none on a net that the revision routed again. It therefore fails as on release 1.1::

    worst ratio 200.3 against 200.0 (Ant.b_Metal4)
    gates above 90% of the limit: 20
    FAIL 20 gates above 90% of the antenna limit

``make antenna-strict-revision1`` now runs that reading on the revision's folder, with the GDS top cell algenib. On this build, from its deck step on cores 12 and 13 (16 min 21 s), it wrote the list of the run by hand line for line and failed in the same way::

    markers 88, gates 20, rules 13
    worst ratio 200.3 against 200.0 (Ant.b_Metal4)
    FAIL 20 gates above 90% of the antenna limit
