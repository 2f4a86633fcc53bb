Release 1.3 base with the link and merge mends: make signoff of commit 03c7938
==============================================================================

Commit f9ce443 mended two faults of the RTL. The partition's link_valid fell for one cycle after every fourth beat of a pulse, because the splitter's credit loop is five cycles long and it had four credits; the link sender's queue now has eight entries and the splitter eight credits. The top split a particle's last pulse into an event of its own when the merge held its timed-out head for links that became pending in turn, for longer than MERGE_WAIT; the resolver now counts no idle time while the merge holds such a head. Both levels were laid out again from synthesis, through the ECO stage and GDS, and signed off.

The build is that of one clone of the repository (build/ under /var/cache), with THREADS 6 for the partition and 4 for the top. Its partition stages ran at commits cba8406 and bd91494, whose partition flow inputs are those of 03c7938 byte for byte (make found every partition stage up to date at 03c7938). ``make signoff SIGNOFF_RECORD=--record SIGNOFF_CPUS=4-11 ALGENIB_CPUS=0-3`` then ran at 03c7938 from 16:10 UTC: the partition's sign-off beside the top's layout, the top's sign-off and the own checks. It was not a clean build from an empty build/, so it is not a release run.

======================= ================= ================= ================= ==================================
figure                  release 1.2       candidate (7)     this run          note
======================= ================= ================= ================= ==================================
partition power_mw      28.515            18.428            18.537            goal 24.24; 18.937 with the new
                                                                              macro_mw of the pulse buffer
top core power          138.155           84.766            85.048            goal 117.43, 61.6% of release 1.2
top power_mw            180.994           126.086           127.744           with the pads (42.697 mW)
IR drop VDD, top        2.43%             1.45%             1.50%             share 2.0%
IR drop VDD, partition  0.10%             0.21%             0.09%             share 1.0%
setup, partition        +0.081            -0.020            +0.211            slow, extracted (ns)
setup, top              +0.646            +0.152            +0.214            slow, extracted (ns)
hold, partition / top   +0.026 / +0.036   +0.036 / +0.060   +0.032 / +0.059   fast (ns)
verdict, partition      PASS              FAIL              PASS
verdict, top            PASS              FAIL              FAIL              clocks, electrical
======================= ================= ================= ================= ==================================

Release 1.2's slack figures are those of run signoff_full_6 and its power figures those of run power_baseline_1.

beam_channel
------------

::

    SIGNOFF PASS beam_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures      power_mw 18.537, setup_slack_ns +0.211, hold_slack_ns +0.032, synth_cells 19,928
    power        clock 5.265, sequential 9.709, combinational 1.059, macro 2.504 mW
    ir           drop/VDD 0.086% (at most 1), drop/VSS 0.074%
    mutants      all 30 of 30 (1 set aside), control 19 of 20 (survivor 99)
    electrical   19 of 19 items passed

The first route read -0.188 ns at slow on the plain extraction: link_ready, at its budget of 3.5 ns after the clock, through an sg13g2_a21oi_1 that drives 150 fF to the link sender's output register. The ECO stage now judges setup, hold at slow, slew and capacitance as sign-off's slow corner does, on the extraction with its capacitance times 1.12 (commit cba8406), since the release 1.3 candidate's stage had read +0.082 ns on a path that sign-off read at -0.020 ns. Judged so, the route read -0.624 ns, and two rounds of sizing brought it to +0.160 ns; sign-off read +0.211 ns.

Each ECO round first buffers the nets that repair leaves over a slew or capacitance limit on the scaled extraction (commit bd91494). The candidate had ended with two such pins, and three rounds of an earlier build of this RTL ended with six: the template store's A_MEN behind a long wire, four byte masks on one tie cell shared across 760 um, and a register output whose scan wire crosses the partition. The stage's own lines::

    routed: setup -0.624 ns, hold fast -0.027 ns, hold slow -0.036 ns, electrical violations 4
    electrical buffer on net4025 for 4 loads at 556.6 667.525
    electrical buffer on u_ring_node.request_wdata\[17\]$_DFFE_PP_.Q for 3 loads at 373.622 752.469
    electrical buffer on u_record_processor.u_store.ring_wdata\[12\]$_DFF_P_.Q for 1 loads at 607.838 729.476
    after eco round 1: setup -0.044 ns, hold fast 0.026 ns, hold slow 0.119 ns, electrical violations 2
    electrical buffer on u_record_processor.u_store.memory_enable for 2 loads at 636.566 629.585
    electrical buffer on u_record_processor.u_store.memory_addr\[5\] for 2 loads at 613.333 630.891
    after eco round 2: setup 0.160 ns, hold fast 0.025 ns, hold slow 0.117 ns, electrical violations 0
    eco rounds 2  router violations 0  antenna violations 0  electrical violations 0

test_mode, held at 0 by case analysis, had been left unrepaired and read 2.57 ns of slew against 2.51 ns on the scaled extraction. The clock tree stage now builds its tree with scan_en's, at the later stages' margins.

algenib
-------

::

    SIGNOFF FAIL algenib (not signed off): 28 passed; failed: clocks, electrical
    figures      power_mw 127.74, core_power_mw 85.048, setup_slack_ns +0.214, hold_slack_ns +0.059
    power        clock 3.302, sequential 4.712, combinational 0.833, macro 76.200, pad 42.697 mW
                 note: each beam_channel counts with the 18.54 mW of its own run
    ir           drop/VDD 1.4954% (17.9 mV), drop/VSS 0.96092% (11.5 mV), at most 2% each
    clocks       slew/func/typ_1p20V_25C: 174.98 ps (at most 150), u_clock_reset_gen.ring_reset_stage[4]/CLK;
                 2 of 3050 pins over; clock_latency_ns 5.643, clock_skew_ns 1.503
    electrical   capacitance/func/slow_1p08V_125C: u_output_fifo.u_sram/B_DOUT[20] 67.04 fF (at most 64)
    drc          passed, with beam_channel a black box since its own run passed
    lvs, levels  passed
    mutants      all 27 of 30 (2 others proved equivalent; survivors 1, 11, 24), control 19 of 20 (102)
    goals        4 of 4, core_power_mw 85.048 (at most 117.43)

The top's whole sign-off run took 27 minutes, where the candidate's DRC alone had taken 6,542 s: with the partition's own run passed, the command takes the partition as a black box. The candidate's 4,096 metal1_pin_Offgrid markers came from reading inside a partition that had failed. The kit's deck, run on this partition's GDS alone (run_drc.py --table=offgrid), gives 1,024 markers, all on the 256 Metal1 pin shapes of RM_IHPSG13_1P_BLDRV in the kit's 256x64 SRAM, whose own GDS holds them off the 5 nm grid; four partitions give 4,096. Commit 03c7938 had listed the item as a tool row in signoff/pending before this run showed the cause, and the command noted that nothing failed under the row, which commit 6257e9a took out. make check-pin-grid, which holds every Metal1 pin shape outside the kit's SRAMs to the grid, stays.

The first top route stopped at its check of setup at global route: the global route stage ends with hold repair at fast in a session that then times that corner alone, and its hold buffers took two paths from the merge's head copy to the resolver's window end to -0.144 ns at slow. The routing stage now repairs setup at slow on the global routes before the check (commit 66700fc); it read +0.114 ns after that repair on a trial top and +0.162 ns on this one, and sign-off read +0.214 ns on the same path.

Two misses remain, each with its cause:

- Clock slew: ring_reset_stage[3] and [4] stand beside the partitions' ring pins, 690 and 970 um from the sg13g2_buf_16 of the ring head's leaf that they share (187 and 200 ps at slow on the flow's extraction). The clock tree stage's resizing of clock drivers over 0.18 ns at slow (commit 9d8c1bb) had already taken that driver to its largest size. Commit 2d07c0f gives each ring_clk sink over 300 um from its leaf driver a buffer of its own.
- Capacitance: B_DOUT[20] of the FIFO drives 67.04 fF at sign-off's slow corner against the SRAM's 64 fF. Global route's repair_design ran without a margin at the top, and the ECO stage judges only hold. Commit 2d07c0f gives that repair the partition's 20% margin.

Own checks
----------

The summary of make signoff::

    beam_channel: SIGNOFF PASS beam_channel: 29 passed
    algenib: SIGNOFF FAIL algenib (not signed off): 28 passed; failed: clocks, electrical
    checks: scan-shift, reset-x, flat-timing, lane-spread, output-skew, channels, utilization, gate-equiv,
            power-window, link-rule and merge-hold pass; clock-insertion, power-settings and pin-grid FAIL;
            every negative case fails as it must

===================== ================================================================================
check                 figures of this run
===================== ================================================================================
check-flat-timing     func setup +0.034 ns at slow, hold +0.018 ns at fast; shift +6.836 and +0.018 ns
check-lane-spread     0.591 ns at slow (u_channel2), 0.239 ns at fast, limit 0.8 ns
check-output-skew     0.836 ns at slow, 0.613 ns at fast, limit 1.0 ns
check-clock-insertion insertion 4.514 ns at slow (limit 5.9); skew 0.749 ns at slow, over 0.7 ns
check-channels        40.00 um of plain channel between the partitions
check-utilization     51.98% with the frozen netlists; this RTL's netlists 52.31% of the fixed core
check-gate-equiv      10 of 10 units proved against revision 1 with the mends' reference patch
check-link-rule       the Link rule held at the partition's ports, MAC_LANES 4 and 8
check-merge-hold      five events, the second with beams 2, 0 and 3
check-scan-shift      every chain of the partition and the chip shifts, 240 spare flops left out
===================== ================================================================================

check-clock-insertion: by group, the top's registers reach from 3.921 to 4.514 ns and the partitions' from 3.765 to 4.336 ns (5% late derate on every sink). The clock tree stage balanced the two ranges' middles to 0.005 ns on placement parasitics, against partition views that now carry every register behind the partition's gates (commits 9d8c1bb and 5f47511); routed and extracted, the top's middle came 0.167 ns after the partitions'. The latest sinks are the link receivers' per-word queue registers behind their gates. A balance that aims the top's middle earlier by what routing adds would bring the skew to about 0.6 ns; it has not been made or tried, since it also moves every path between the levels, and flat setup at slow has only 0.034 ns.

check-power-settings failed on the committed macro_mw: the partition's pulse buffer 0.25421 mW (release 1.2's own SRAM figure) against 0.65289 mW from this run's report, the template store 0.93117 against 0.93245 mW, and the FIFO 1.31709 against 1.31690 mW. The run therefore counts each partition 0.400 mW low. Commit 0968f58 writes the partition's values from this run.

check-pin-grid failed on 54 Metal1 pin shapes in the clamp cells inside the kit's I/O pads, which the sign-off command also takes as black boxes. Commit 3d4f841 leaves them to the command; on this run's top GDS the check then reads 1,185,864 shapes, 1,078 off the grid inside the kit's SRAMs and pad cells and none elsewhere.

The throughput figure is unchanged at 144 cycles a record in the bench. The partition's mutant survivor 99 (control) and the top's survivors 1, 11, 24 and 102 are those listed in the README.

Not run or not met
------------------

- The top does not sign off (clock slew, FIFO output capacitance), so ``signoff run --release``, make handoff and make release-checksums were not run. The fixes of both misses and of the pin grid check came after this run (commits 2d07c0f and 3d4f841).
- Flat core_clk skew is 0.749 ns against 0.7 ns; no fix is committed.
- The build was not made from an empty build/ at one commit; the partition's stages were laid out at commits with the same partition inputs.
- The layout pictures below were drawn from this run's final DEF files.

.. image:: images/beam_channel_signoff_8.png
   :width: 600

.. image:: images/algenib_signoff_8.png
   :width: 900
