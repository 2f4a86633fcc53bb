Release 1.3 candidate: one clean make signoff of commit 551f52d
================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 551f52d with an empty build/, beside the lock, so that the lock check applied to the limits, the bench and the cases. THREADS was 6 for the partition and 4 for the top, with the top on cores 0 to 3 and the sign-off command on cores 4 to 9. It started at 03:43 UTC. The commit holds revision 1 in the RTL, the clock gates of both levels, the pulse buffer's writes of words 0 to 51 alone, the lighter clock tree leaves, and the power window and SRAM energies in both configurations.

Neither level signs off. The power target is met by a wide margin: the chip's core power in the window is 84.77 mW, 61% of release 1.2's 138.155 mW, against the 85% (117.43 mW) that the goal allows, and the partition draws 18.43 mW against its 24.24 mW. The IR split is met. The misses are in the layout, and each has its cause below. The fixes of three of them are committed after 551f52d and were tried on this build's databases; no second clean run was made.

======================= ================= ================= ==================================================
figure                  release 1.2       candidate         note
======================= ================= ================= ==================================================
partition power_mw      28.515            18.428            goal 24.24, pass
top core power          138.155           84.77             power_mw less pad_power_mw; goal 117.43
top power_mw            180.994           126.09            with the pads
IR drop VDD, top        2.43%             1.45%             share 2.0%
IR drop VDD, partition  0.10%             0.21%             share 1.0%
======================= ================= ================= ==================================================

Power by group
--------------

Both levels in the window of 1,393,643.295 to 1,448,995.665 ns at typ_1p20V_25C, mode func. Release 1.2's figures are run power_baseline_1. The partition's groups are the sign-off command's figures of this run. The top's groups are the sign-off command's figures too. Its macro group holds the output FIFO with its macro_mw (1.31709 mW) and the four partitions at the partition's windowed power_mw, and its note reads "each beam_channel counts with the 18.43 mW of its own run".

============================ =============== =============== =============== ===============
group (mW)                   partition 1.2   partition 1.3   top 1.2         top 1.3
============================ =============== =============== =============== ===============
clock network                9.560           5.213           8.279           3.398
sequential cells             14.764          9.656           12.901          4.739
combinational cells          1.066           1.056           0.864           0.866
macros                       3.125           2.503           116.111         75.762
pads                         0               0               42.839          41.320
total (power_mw)             28.515          18.428          180.994         126.086
core (power_mw - pads)       28.515          18.428          138.155         84.766
============================ =============== =============== =============== ===============

The committed macro_mw of the pulse buffer (0.25421 mW) took release 1.2's own SRAM figure, since release 1.3 had no power run yet. In this run the power report gives the pulse buffer 1.04996 mW where release 1.2's gave 1.44992 mW, because port A now writes on fewer cycles and the report weighs its write state by the product of the enable duties. Counted against this run's own figure, the pulse buffer's macro_mw is 0.65417 mW, so the partition draws 18.828 mW and the chip's core power is 86.37 mW (62.5% of release 1.2's). make check-power-settings fails on the committed value for that reason, and make power-settings writes 0.65417 mW from this run's report.

The largest consumers by unit, from make power-units on each run's power/instances.tsv and final database (flow/power/power_units.py, which puts every buffer between a clock pin and its source in the clock tree). Release 1.2's figures are run power_1's:

============================================ ================ ================
unit (mW)                                    release 1.2      candidate
============================================ ================ ================
partition: clock tree                        9.46             5.07
partition: window loader                     4.36             3.81
partition: doublet splitter                  3.88             1.86
partition: correlator                        3.32             3.30
partition: channel registers                 1.49             0.19
top: clock tree                              8.26             3.30
top: link receivers                          6.92             1.79
top: top registers                           2.17             1.02
top: record emitter                          1.73             0.38
============================================ ================ ================

The window loader's two sample banks rotate 512 bits on 56% of the cycles and the correlator's lanes work on every cycle of a record, so they change little. The clock trees fall most, at both levels: 839 clock tree cells at the top and 1,043 in the partition remain, with sg13g2_buf_4 leaves.

.. image:: images/beam_channel_signoff_7.png
   :width: 600

.. image:: images/algenib_signoff_7.png
   :width: 900

beam_channel
------------

::

    SIGNOFF FAIL beam_channel (not signed off): 25 passed; failed: antenna, drc, slack, electrical
    goals        power_mw 18.428 (at most 24.24)
    ir           drop/VDD 0.21167 % (at most 1), drop/VSS 0.064083 % (at most 1)
    mutants      all 30 of 30 (1 set aside), control 19 of 20
    rtl          4219 of 4219 registers' next states proved equal to the RTL
    antenna      net7368 on Metal3 at fanout7395/A (ratio 421.33, at most 200.00)
    drc          2 of 'M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (949.07, 665.42), (723.25, 261.31)
    slack        setup/func/slow_1p08V_125C -0.020358 ns, core_rst_n to u_ring_node.read_data[3]/D
    electrical   slew u_record_processor.u_store.u_memory/A_MEN 0.6079 ns (at most 0.5952);
                 capacitance u_channel_registers.template_low[6]/Q 301 fF (at most 300)

The ECO stage ran its three rounds ("eco rounds 3 router violations 0 antenna violations 1 electrical violations 2"), where release 1.2's needed one. Its third round routed a diode whose own route left a Metal3 branch to a buffer input, and the single antenna repair of a round did not remove it. The ECO stage now repairs while violations remain, up to three times (commit 30a33e1). The same stage rebuilt from this run's routed database in the working build gave "eco rounds 3 router violations 0 antenna violations 0 electrical violations 2".

The two DRC markers are Metal2 fill 0.4 um from an SRAM's own Metal2 at the pulse buffer's and the template store's pin edges. The small fill's keepout took the space to drawn shapes out of the whole keepout, which opened the macros' keepout where a wire came near them (commit 168f54c). The partition's Metal2 filled again from this run's stream has no fill nearer than 0.42 um to Metal2 by a separation check of the flat layout, where this run's GDS has exactly the two places that the DRC deck reported. The deck was not run on it.

The setup miss runs from the core_rst_n pin, at its budget of 3.5 ns after the mean clock arrival, through a chain of sg13g2_buf_1 fanout buffers to the ring node's read data, which is now behind the ring node's access gate. The ECO stage read +0.082 ns at slow and did not repair it. The electrical misses are one SRAM enable's slew and one register's load, each within 2% of its limit, which the three rounds left. Neither is fixed.

algenib
-------

::

    SIGNOFF FAIL algenib (not signed off): 25 passed; failed: drc, lvs, clocks, electrical, levels
    goals        4 of 4 items passed (the die area goals and core_power_mw 84.766, at most 117.43)
    figures      power_mw=126.09 setup_slack_ns=0.15173 hold_slack_ns=0.060495
    FAIL  drc          M2Fil.c: 8 places, as in the partition; metal1_pin_Offgrid: 4096 markers, the first
                       at (5849.47, 1102.36) in algenib
    FAIL  electrical   fanout 3 pins over; worst clkbuf_0_u_top_registers.counter_clk/X 32 (at most 8),
                       clkbuf_0_u_ring_head.frame_clk/X 16 (at most 8)
    FAIL  clocks       slew/func/typ_1p20V_25C: 161.6 ps (at most 150), u_clock_reset_gen.ring_reset_stage[4]/CLK
    ERROR lvs          inside/beam_channel: nothing shows that this macro is clean
    power              note: each beam_channel counts with the 18.43 mW of its own run
    ir                 VDD 1.45% (17.4 mV), VSS 0.95% (11.4 mV), at most 2% each
    mutants            all 27 of 30 (survivors 1, 11 and 24), control 19 of 20 (survivor 102)

The top's DRC took 6,542 s and ended the top's sign-off run at 07:37. The Metal2 fill markers have the partition's cause, since the top fills with the same script. The metal1_pin_Offgrid markers are new against release 1.2 and were not analysed; they start at the east edge of the core near y = 1,102 um. The sign-off command's clock figures read 5.677 ns of latency and 1.219 ns of skew at the top's own registers, where the route stage read "core_clk clock slow sinks 2803 insertion 4.737 ns spread 1.331 ns".

The top's own timing passes at every corner in both modes. The electrical misses are the first level of three gated banks (the counters, the configuration and the ring frame), which the tree builder left with 32, 16 and 16 loads. The clock slew miss is two ring reset registers at 161.6 ps at typical. The LVS error and the levels failure follow from the partition's failed run. The top's clock tree stage gave "core_clk clock slow sinks 2803 insertion 4.892 ns spread 1.083 ns", against release 1.2's 4.161 ns and 0.504 ns, because the tree builder built each gate's subtree as a root of its own behind a leaf of the register tree, and the balance against the partitions compared the gates' clock pins, not their registers. Run algenib_clock_tree_1 changed the top's clock tree script after this run: gates on branch nets, the balance on registers, and the fanout split (0.604 ns of spread at the stage, the partitions' own range). A flat estimate on its netlist still read 0.750 ns of skew, since the partition's timing view gives no latency for the registers behind the partition's own gates. That is open.

Own checks
----------

The own checks of make signoff run after the top's sign-off and had not finished when this record was written. The utilization check of this commit, run by hand on this build's netlists, reads 51.76% and fails on the core being 4.41 um taller than 52% needs. The check of commit b5384dc passes on the same netlists (51.76% of the fixed core, 51.98% for the frozen netlists). The flat clock checks were estimated on the top's clock tree stage in run algenib_clock_tree_1: 0.805 ns of skew for this run's tree, against 0.7 ns.

Survivors of the mutant check: 1, a channel counter gate's enable that misses a step of exactly two CRC drops, a real fault that no locked case reaches and that make check-gate-equiv fails on (channel_registers with that bit stuck fails its proof against revision 1); 11, the top counter gate's drop term stuck at 1, which opens the gate more often and changes no output (top_registers with that term tied to 1 proves equal to revision 1 in 1.4 s), but which the sign-off command did not decide in its time; 24 and 102, listed since run bench_5.

Not run or not met
------------------

- Neither level signed off, so ``signoff run --release`` and make handoff were not run, and make release-checksums was not run. Release 1.3 is not released.
- The utilization check of this commit read 51.76% of the fixed core with the core more than a row taller than 52% needs. Commit b5384dc takes the core's height from the frozen netlists, where the outline is fixed (51.98%), and keeps the 52% ceiling on the netlists at hand; on this build it passes.
- The template store is still read four times a record.
