Clock trees: lighter leaves and no sinks on branch nets
=======================================================

The clock tree stage of both levels was run again from release 1.2's placed databases (beam_channel/6_place.odb and algenib/3_place.odb of the release build), to bring the trees' power down with every clock target held. Each run used flow/cts.tcl or flow/algenib/cts.tcl with the Makefile's environment, three threads on three cores. The partition's stage with release 1.2's settings gave release 1.2's summary to the last digit and its 916 tree buffers (the builder reports ``Total number of Buffers Inserted: 914`` and leaves out the two roots of its register trees, clkbuf_regs_*), so that run is the baseline. Seven runs followed, each changing one thing in a run-time copy of the settings, and the chosen settings were run once more from the committed scripts with the same summary. The top's stage with release 1.2's script and partition views also gave release 1.2's summary. A partition run, in its own folder under build/runs::

    LEVEL=beam_channel BUILD=build/runs/NAME FLOW_DIR=flow SETTINGS=build/runs/NAME/settings.tcl \
    SDC=constraints/beam_channel_func.sdc THREADS=3 taskset -c 12-14 \
    openroad -no_init -threads 3 -exit -log build/runs/NAME/logs/7_cts.log flow/cts.tcl

Clock power is OpenSTA's report_power on the stage's database at typical, with placement-estimated parasitics and release 1.2's workload activity as signoff simulated it (make clock-power, flow/clock_power.tcl). The activity file annotates cells by name, and the buffers of a new tree match none of its cells or the wrong ones, so every tree cell takes the activity of its branch's root instead: the clock port or pad (2.3e8 transitions a second for core_clk) or the clock gate's output, which the workload annotates (5.1e6 for a window bank). On release 1.2's tree this gives 6.564 mW for the clock group, against 6.463 mW in signoff's routed power run. The activity averages the whole workload, most of it template loading, so the figures compare trees and are no traffic-window power.

Insertion and spread at slow are the stage summary's, from the core_clk pin of the partition. Flat insertion and skew come from checks/sta/clock_insertion.tcl (make check-clock-insertion) on netlists and placement-estimated parasitics written from the two levels' clock tree databases (write_verilog and estimate_parasitics -placement -spef_file, as checks/sta/estimate_views.tcl does, in a run-time script that first renames every net named like an instance, since such a net's parasitics read back as that instance's pins). The top's tree was balanced against partition views that flow/algenib/partition_views.tcl made from the same partition database and parasitics. On release 1.2's trees this reads 4.015 ns and 0.462 ns, against 4.029 ns and 0.483 ns at sign-off.

Findings
--------

Every buffer that the tree builder placed in release 1.2's partition is sg13g2_buf_8 (``Sink buffer is sg13g2_buf_8``, ``Characterization buffer is sg13g2_buf_8``). Its 685 leaves carry on average 6.3 sinks and 37.6 fF, and on the ungated register tree a leaf's internal power (8.5 uW) is larger than the power of the net that it drives (6.3 uW). sg13g2_buf_4 drives such a leaf at 78 ps of slew at typical, with half the internal power and 3.7 fF of input capacitance against 8.6 fF.

The partition's earliest sinks were not on a leaf. The tree builder had hung them on a branch buffer beside the next level's buffers, on 9 nets, so they saw one buffer fewer than their neighbours: 1.518 ns against 1.643 ns for the next, with the 5% derate. With sg13g2_buf_4 leaves that step grew, and the spread rose from 0.430 to 0.575 ns. Each such group now gets a leaf buffer of its own after the tree is built (7 groups in the partition with the chosen settings, 4 in the top), and the spread fell to 0.286 ns.

The kit has no clock buffer cells, only sg13g2_buf_1 to sg13g2_buf_16, so every choice below is among those. The tree builder gives the root buffer's master to each net's root, to its last branch level (the clkbuf_*__f_* cells) and to its delay cells, whatever -buf_list and -tree_buf say. That level also drives the sinks of the smaller gated nets and of ring_clk directly, since the builder clustered only the nets of 256 sinks and more here, with 4.6 sinks and 20 fF of wire a leaf. With sg13g2_buf_4 there, the clock slew at typical reached 168 ps on ring_clk. With sg13g2_buf_4 on the middle levels alone, the spread grew by 0.13 ns, between gated subtrees (the store's read data registers at 2.39 to 2.42 ns, the correlator lanes from 1.98 ns, with the derate).

Runs
----

Partition, core_clk at slow; clock power at typical; setup and hold after the stage's repair.

============================== ========= ========= ============= ============== ========= ========== ========== ===========
run (change)                   tree      all tree  clock power   latency        spread    slew typ   setup      hold fast
                               buffers   cells     (mW)          (ns)           (ns)      (ps)       (ns)       (ns)
============================== ========= ========= ============= ============== ========= ========== ========== ===========
release 1.2 settings           916       966       6.564         1.430 - 1.860  0.430     129.9      +0.374     +0.021
leaves sg13g2_buf_4            916       970       5.296         1.503 - 2.078  0.575     129.9      +0.332     +0.013
and tree buffer sg13g2_buf_4   916       971       5.055         1.638 - 2.284  0.646     130.3      +0.285     +0.016
and buffer list sg13g2_buf_4   916       971       5.055         1.638 - 2.284  0.646     130.3      +0.285     +0.016
every buffer sg13g2_buf_4      916       964       4.353         1.851 - 2.524  0.673     168.1      +0.320     +0.020
leaves sg13g2_buf_4, branch    916       983       5.329         1.787 - 2.073  0.286     129.9      +0.316     +0.023
sinks on leaves
and tree buffer sg13g2_buf_4   916       984       5.088         1.867 - 2.279  0.412     130.3      +0.335     +0.017
leaves sg13g2_buf_4, branch    873       935       5.274         1.760 - 2.077  0.317     129.9      +0.306     +0.021
sinks on leaves, clusters of
100 um (chosen)
============================== ========= ========= ============= ============== ========= ========== ========== ===========

Tree buffers are the builder's (clkbuf); all tree cells add its delay cells, the fanout split, the branch sinks' leaves and the two lane clock buffers. The setup target of the stage is +0.4 ns, which release 1.2's settings missed as well. Every run met hold at both corners. The chosen settings gave the partition 295 hold buffers against 226, and 9.10 mW of register power against 9.17 mW, since the registers' clock pins switch as before.

Clusters of 100 um fill a leaf with 7.59 sinks where 60 um gave 6.87, for 48 fewer leaves, 17.9 fF of wire a leaf against 15.0 fF and a leaf slew of 108 ps at typical (161 ps at slow) against 78 ps. Buffer distance stays at 200 um, since only 7 of the tree's buffers have a single load, and cluster size stays at the fanout limit of 8. The top's clusters stay at 60 um, where its leaves already carry 7.5 sinks.

From the chosen run's log (build/runs/final/logs/7_cts.log)::

    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.
    [INFO CTS-0016]     Fanout distribution for the current clock = 2:6, 3:28, 4:42, 5:1, 7:1, 8:214..
    Total number of Buffers Inserted: 871.
    leaf buffers added for sinks on branch nets: 7
    clock nets split for fanout: 3
    core_clk  clock slow sinks  3952  latency 1.760 to 2.077 ns  spread 0.317 ns

and from make clock-power on it::

    Clock                2.61366e-03 2.66011e-03 5.18593e-07 5.27429e-03  36.3%
    leaf sg13g2_buf_4     457 cells  fanout 7.59  wire 17.9 fF  pins 24.1 fF  power 2.639 mW
    leaf sg13g2_buf_8     181 cells  fanout 4.58  wire 20.0 fF  pins 14.8 fF  power 0.366 mW
    branch sg13g2_buf_8   284 cells  fanout 2.97  wire 22.2 fF  pins 19.0 fF  power 2.146 mW

Top and flat figures
--------------------

The top ran with release 1.2's script and with the new one (leaves sg13g2_buf_4, branch sinks on leaves), each balanced against views of the matching partition database.

============================== ================ ================
figure                         release 1.2      chosen
============================== ================ ================
top tree buffers               535              535 and 4 leaves
top clock power (mW, typical)  8.468            6.620
top core_clk setup (ns)        +0.419           +0.392
top core_clk hold slow, fast   +0.041, +0.050   +0.048, +0.056
flat insertion at slow (ns)    4.015            4.251
flat skew at slow (ns)         0.462            0.351
flat insertion, skew at fast   1.918, 0.325     2.024, 0.310
partition port registers from  0.102            0.133
the mean at slow (ns)
============================== ================ ================

The limits are 5.9 ns of insertion and 0.7 ns of skew, and 0.5 ns from the mean for the partition's 522 core_clk port registers. The flat check passed on both::

    slow insertion_ns 4.251 ns (u_channel1/u_record_processor.u_store.store_rdata[46]/CLK)
    slow skew_ns 0.351 ns (u_channel2/u_record_processor.u_correlator.lane[3].sum[8]/CLK to u_channel1/u_record_processor.u_store.store_rdata[46]/CLK)
    PASS clock_insertion

Not checked
-----------

Nothing was routed: slew, skew and power rest on placement-estimated parasitics, and the flat figures on views made from clock tree databases. The trees have the same number of buffers from the builder except for the cluster diameter, and 45 delay cells of sg13g2_buf_8 remain, since the builder's delay cells follow the root buffer. The gated nets under 200 sinks, which the coming clock gates will multiply, are not clustered and keep sg13g2_buf_8 leaves of 4.6 sinks. The tree builder's -delay_buffer_derate option cannot be used, since its argument check is written as ``info exists info exists`` and fails.
