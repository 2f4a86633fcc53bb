Release 1.2: one clean make signoff of commit e95668c
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit e95668c with an empty build/, placed beside the locked limits so that the sign-off command's lock check applied. THREADS was 6 for the partition and 4 for the top and the ECO, with the top and the ECO on cores 0 to 3 and the sign-off command on cores 4 to 9. It ran from 20:48 on 24 December to 00:48 on 25 December UTC (3 h 59 min):

=========== ======================================================================================
until       step
=========== ======================================================================================
21:36       partition from the RTL to GDS
21:51       ``signoff run signoff/beam_channel.toml --record``
22:46       top from the RTL to GDS
23:12       ``signoff run signoff/algenib.toml --record``
23:35       every own check of release 1.1 with its negative case
23:43       check-base, then the revision 1 ECO on the rebuilt top
23:59       the revision's GDS and the mask comparison
00:32       the negative cases of the checksums and the mask comparison, the patched RTL's synthesis, and ``signoff run signoff/algenib_rev1.toml --record``
00:48       the own checks on the revision 1 part
=========== ======================================================================================

It ended with "make signoff: every run and check passed". The record wrote runs/signoff.csv with the same figures as before for all three configurations.

Release 1.1 rebuilt
-------------------

``make check-base`` compared the rebuilt base with the committed checksums before the ECO::

    base build matches release 1.1 in 6 files

Both levels' final.odb, final.def and final.gds are therefore byte for byte those of release 1.1 (run signoff_full_5). The revision's databases (10_netlist.odb to final.odb), its final.def and its final.gds are byte for byte those of run revision1_eco_1, which was built on signoff_full_5's build with the same scripts. The figures of both runs therefore stand for this build as well.

beam_channel
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS beam_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    setup/func/slow_1p08V_125C   0.080724 ns (at least 0), core_rst_n to u_ring_node.request_addr[4]/D
    hold/func/fast_1p32V_m40C    0.026348 ns (at least 0), u_record_processor.u_loader.bank_class[4]/Q to u_record_processor.u_store.u_memory/A_ADDR[4]

The shift mode's worst paths are setup +2.982 ns at slow and hold +0.026 ns at fast. Power 15.79 mW, static IR drop 0.070%, 17,215 timed endpoints. ``signoff run --release`` on this build, cores 10 to 14, 21:51 to 22:04 UTC::

    SIGNOFF PASS beam_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

algenib
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS algenib: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C   0.64591 ns (at least 0), u_channel0/link_data[1] to g_link[0].u_link_receiver.age[15]/D
    hold/func/fast_1p32V_m40C    0.035996 ns (at least 0), u_record_emitter.write_data_q[31]/Q to u_output_fifo.u_sram/A_DIN[31]

The shift mode's worst paths are setup +14.506 ns at slow and hold +0.036 ns at fast. Power 95.97 mW, static IR drop 1.57%, 12,382 timed endpoints, levels and the die area goal passing. ``signoff run --release`` on this build, cores 10 to 14, 23:12 to 23:44 UTC::

    SIGNOFF PASS algenib: 31 passed; not applicable: frozen, rebuilt, faults

algenib_rev1
------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  frozen       11 of 11 items passed, 147 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  lvs          24 of 24 items passed, 633 s
    PASS  drc          3 of 3 items passed, 1906 s
    SIGNOFF PASS algenib_rev1: 31 passed; not applicable: rebuilt, faults, record
    setup/func/slow_1p08V_125C   0.64567 ns (at least 0), u_channel0/link_data[6] to g_link[0].u_link_receiver.age[15]/D
    hold/func/fast_1p32V_m40C    0.035413 ns (at least 0), u_record_emitter.write_data_q[31]/Q to u_output_fifo.u_sram/A_DIN[31]

The goals read cells_added, cells_removed, cells_moved and cells_resized 0 and nets_rerouted 47 (at most 48). The shift mode's worst paths are setup +14.506 ns at slow and hold +0.035 ns at fast. Power 95.97 mW, static IR drop 1.57%. Against release 1.1 in this run, the worst func paths went:

================= ============ =========== ===========
corner, check     release 1.1  revision 1  change
================= ============ =========== ===========
slow, setup       +0.6459 ns   +0.6457 ns  -0.0002 ns
slow, hold        +0.1327 ns   +0.1308 ns  -0.0019 ns
fast, setup       +2.0008 ns   +2.0008 ns  0
fast, hold        +0.0360 ns   +0.0354 ns  -0.0006 ns
================= ============ =========== ===========

``make check-masks``::

    base layers: 18, every one equal
    PASS masks of build/algenib_rev1/final.gds against build/algenib/final.gds: 0 base-layer or cell differences, 13 metal and via layers differ, 29 s

The 13 layers are Metal1 to Metal5 drawing, Metal2 to Metal5 fill and Via1 to Via4: the revision's masks are Metal1 to Metal5 and Via1 to Via4. The negative cases failed as they must: check-masks-wrong on a moved Activ shape of the top and on a moved shape of the partition ("compare_masks rejected the moved Activ shape and the moved partition shape"), and check-base-wrong on a base with one line added to the top's DEF ("check-base rejected the changed base").

``signoff run --release`` on this build, cores 10 to 14, 00:32 to 01:04 UTC::

    SIGNOFF PASS algenib_rev1: 32 passed; not applicable: rebuilt, faults


Own checks
----------

Each own check passed on both revisions, with the same figures as in runs signoff_full_5 and revision1_eco_1; on release 1.1 each negative case failed as it must:

=================== =============================================== ===============================================
check               release 1.1                                     revision 1
=================== =============================================== ===============================================
scan-shift          PASS, partition alone and whole chip            PASS, whole chip, spare flops outside the chains
reset-x             PASS, RTL and synthesized netlists              PASS, patched RTL and the ECO netlist
flat-timing         PASS: func setup +0.162 ns slow; hold +0.103    PASS: func setup +0.162 ns slow; hold +0.101
                    ns slow, +0.002 ns fast; shift setup +6.572 ns  ns slow, +0.002 ns fast; shift setup +6.572 ns
lane-spread         PASS: 0.497, 0.563, 0.590, 0.496 ns slow; at    PASS: 0.497, 0.563, 0.590, 0.496 ns slow; at
                    most 0.239 ns fast                              most 0.239 ns fast
output-skew         PASS: 0.813 ns slow, 0.606 ns fast              PASS: 0.813 ns slow, 0.606 ns fast
clock-insertion     PASS: insertion 4.029 ns, skew 0.483 ns slow    PASS: insertion 4.029 ns, skew 0.483 ns slow
channels            PASS: 40.00 um                                  PASS: 40.00 um
utilization         PASS: 51.98% (the wrong case, 54.31%, fails)    not run: the revision places no cell
=================== =============================================== ===============================================

The negative cases printed, for instance, "FAIL scan-shift: beam_channel chain 1 lane: 1 of its 134 flops are not on its scan path", "FAIL flat_timing: func slow setup WNS 0.162 ns, ..." with a required slack of 20 ns, and "FAIL utilization: 54.31% over 52%". make signoff runs the negative cases once, on release 1.1, since they test the check scripts and not the layout.


Hand-off
--------

``make handoff HANDOFF_CPUS=0-9`` on this build, from 00:49 to 01:01 UTC, wrote every view of beam_channel, algenib and algenib_rev1 and read each back::

    PASS spares of beam_channel
    PASS spares of algenib
    PASS read_back beam_channel
    parasitics beam_channel slow: 269 unconnected, 0 pad, 0 port drivers without a wire, 0 partly annotated
    PASS read_back algenib
    parasitics algenib slow: 1288 unconnected, 30 pad, 59 port drivers without a wire, 0 partly annotated
    linked algenib_rev1: 119378 instances, 89 ports
    PASS read_back algenib_rev1
    parasitics algenib_rev1 slow: 1276 unconnected, 30 pad, 59 port drivers without a wire, 0 partly annotated
    PASS read_back algenib_rev1 parasitics
    read build/handoff/algenib_rev1/algenib_slow.lib: cell algenib, 100 pins, every output with an arc
    PASS read_back liberty

The typical and fast parasitics read the same counts. The flat timing of the hand-off views alone passed for both revisions: func setup +0.162 ns at slow and hold +0.002 ns at fast, slow hold +0.103 ns for release 1.1 and +0.101 ns for revision 1. A first start of the target on one core was stopped within seconds and its folder removed before this run.


Not run here
------------

- ``make antenna-strict`` and ``make antenna-strict-revision1`` did not run on this build. Its GDS files are byte for byte those of runs signoff_full_5 and revision1_eco_1, where the stricter reading found 20 gates above 90% of the limit at the top and 10 in the partition, worst 200.3, so that both targets fail.
- The layout pictures are those of runs signoff_full_4 and revision1_eco_1, whose GDS files are the same.
