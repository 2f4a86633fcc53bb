Top clock tree: clock gates on the register tree's branches
============================================================

Release 1.3 puts 43 clock gates on core_clk at the top, and one more on ring_clk in the ring head. The candidate's top clock tree stage read a core_clk insertion of 4.892 ns and a spread of 1.083 ns at slow, against 4.161 ns and 0.504 ns in release 1.2. The stage was run again from the candidate's placement (algenib/3_place.odb) and partition views (algenib/views) of the candidate's build, copied into build/algenib, with the environment of the Makefile's rule for build/algenib/7_cts.odb and four threads on three cores::

    BUILD=build/algenib SETTINGS=flow/algenib/settings.tcl FLOW_DIR=flow THREADS=4 CORE_HEIGHT=967.68 \
    SDC=constraints/algenib_func.sdc taskset -c 11-13 openroad -exit -no_init -threads 4 \
    -log build/algenib/logs/7_cts.log flow/algenib/cts.tcl

With the unchanged script the summary equals the candidate's to the last digit. Each run took 61 to 77 s.

Cause
-----

The tree builder took the 43 gates' clock pins as sinks of the top's tap and gave them a subtree of their own, balanced against the top's registers (build/runs/run1_unchanged/7_cts.log)::

    [INFO CTS-0028]  Total number of sinks: 43.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 2420.0 um.

The gates' clock pins arrived at 3.88 to 4.03 ns, with the ungated registers at 4.34 to 4.47 ns. Each gate adds 0.18 to 0.24 ns, and each gated net has a subtree of its own of 0.35 to 0.6 ns, so the registers behind the gates arrived at 4.38 to 4.89 ns (the counter bank's 128 registers last). The balance against the partitions read the gates' clock pins as the top's earliest sinks, since the search for the top's sinks stopped at the gates (``core_clk: partitions 3.837 4.441 ns, top 1.347 1.930 ns at the slow corner``), and so did not see the gated registers at all.

Fix
---

The gates' clock pins leave the tap's net before the tree is built, as the SRAM pins already did. After the tree is built, each gate goes onto a branch net of the register tree (the root or a net that drives buffers only) whose arrival, plus the gate and its subtree, meets the middle of the ungated registers' arrivals. That delay is measured with each gate on the nearest branch, the gates are then placed by the arrivals of the tree without them, and moved once more by the arrivals with them. No branch takes more than eight loads. The search for the top's sinks now follows each gate to its registers, so that the balance and the summary see registers and no gate pins.

Two more faults came to light on the way. The balance timed each delay cell stacked on the tap's input and legalized the cells only afterwards, which put the top 0.08 ns later than the balance had left it (run 3: top 3.948 to 4.441 ns after repair against partitions 3.809 to 4.414 ns, with a remaining difference of -0.004 ns). Each trial cell is now legalized before it is timed, and the stage prints the difference again after its repair. The tree builder also left three gated nets of the top past the kit's fanout limit of 8 (the first level of the counter, configuration and ring frame banks with 32, 16 and 16 loads), in the candidate's clock tree and global route databases alike. The partition's split of such nets (split_clock_fanout) moved to flow/clock_leaves.tcl, and the top calls it after the tree.

Runs
----

The figures are core_clk at slow from the stage summary (7_cts.summary.txt), with hold at slow and fast after the stage's repair.

=============================================== ========= ======= ======= ============== ===========
run (change)                                    insertion spread  setup   hold slow,     delay cells
                                                (ns)      (ns)    (ns)    fast (ns)      (balance)
=============================================== ========= ======= ======= ============== ===========
1 candidate's script                            4.892     1.083   +0.285  +0.057, +0.050 4
2 gates on branches, two moves by arrivals      4.470     0.661   +0.127  +0.055, +0.050 4
3 gates placed by the tree's arrivals           4.441     0.631   +0.236  +0.079, +0.050 5
4 trial delay cells legalized                   4.414     0.604   +0.160  +0.079, +0.050 4
5 fanout split (committed)                      4.414     0.604   +0.236  +0.080, +0.050 4
=============================================== ========= ======= ======= ============== ===========

In run 2 the gates were moved twice from their nearest branch, each time by arrivals that the other gates' moves changed. 34 of the 43 ended on the nets clknet_3_* and clknet_5_*, and their registers arrived up to 0.36 ns after the ungated ones (2.328 against 1.965 ns before the balance). From run 3 on, the upper branches fill (every net clknet_2_* holds two buffers and six gates), so that a few gates go one level early or late. In run 5 the top's registers span 3.877 to 4.385 ns, with the ungated ones at 4.062 to 4.234 ns. The remaining spread is the partitions' own. Their view gives an internal latency of 1.611 to 2.204 ns at slow, and with the pin arrivals of 2.198 to 2.210 ns the partitions span 3.809 to 4.414 ns (0.604 ns) before any top register is counted. The top's registers lie inside that range.

================================== ================ ================
figure                             candidate        run 5
================================== ================ ================
builder's buffers (report_cts)     796              782
all tree cells                     836              829
buffers and delay cells (summary)  3,839            3,867
cells, cell area (um²)             18,404, 356,103  18,432, 356,548
clock nets over 8 loads            3                0
tx_clk output spread (ns)          0.025            0.025
================================== ================ ================

All tree cells count the builder's buffers, the trunk (19), the tap, the tx_clk output subtree (7), the leaves for sinks on branch nets (7), the fanout split (8 in run 5) and the balance's delay cells.

From run 5's log (build/runs/run5_fanout_split/7_cts.log)::

    clock gates detached before the tree: 43
    clock nets split for fanout: 3
    clock gates placed: top registers 1.771019 2.417428 ns, ungated 1.933380 2.219515 ns
    clock gates moved: top registers 1.771019 2.266328 ns, ungated 1.962441 2.123282 ns
    core_clk balance: 4 delay cells, remaining difference -0.020 ns
    core_clk after repair: partitions 3.809273 4.413768 ns, top 3.877377 4.385370 ns, difference -0.020 ns
    core_clk  clock slow sinks 2803  insertion 4.414 ns  spread 0.604 ns  with derates 1.012 ns
    core_clk  clock fast sinks 2803  insertion 2.025 ns  spread 0.325 ns  with derates 0.538 ns

Flat estimate
-------------

checks/sta/clock_insertion.tcl was run on the top's netlist and placement-estimated parasitics, written from the stage's database by write_verilog and estimate_parasitics -placement -spef_file in a run-time script, and on the candidate partition's netlist and parasitics from its sign-off run (TOP_OUT and PARTITION_OUT set to those folders). It fails on both trees.

=============================== ================ ================
figure                          candidate        run 5
=============================== ================ ================
insertion at slow (ns)          4.892            4.627
skew at slow (ns)               0.805            0.750
insertion, skew at fast (ns)    2.163, 0.338     2.056, 0.356
=============================== ================ ================

::

    slow skew_ns 0.750 ns (u_top_registers.offset0[1]/CLK to u_channel1/u_record_processor.u_splitter.class_f0[2]/CLK)
    FAIL clock_insertion: skew 0.750 ns at slow, limit 0.700

In the flat timing the top's registers span 3.877 to 4.385 ns, as at the stage, but the partitions' registers span 4.087 to 4.627 ns, about 0.2 ns later than their view predicts. The partition alone, timed with its sign-off parasitics and the view's constraints, clocks its ungated registers at 1.680 (early) to 2.130 ns (late) and the registers behind its own clock gates up to 2.375 ns, while the view's max_clock_tree_path is 2.204 ns. The latest sink is behind the splitter's parameter gate, on one of the partition's split nets. The top therefore balances against a partition range whose late end is 0.17 ns early, and its registers sit that much early in the flat timing. The partition's views need clock tree path latencies that cover the registers behind its gates before the flat skew can be judged at the top's clock tree stage.

Not checked
-----------

Nothing was routed, and sign-off was not run. The flat figures rest on placement-estimated parasitics for the top. Clock slew at typical, clock power and ring_clk were not looked at. The spread of ring_clk (2.043 ns at slow) is the candidate's and was not changed. The stage repairs setup to a margin of 0.3 ns, which the candidate missed as well (+0.285 ns). The worst setup path in run 5 runs from u_channel0's link_valid to g_link[0].u_link_receiver.pulse_time[5], whose clock now arrives at 4.121 ns against 4.593 ns in the candidate.
