Release 1.1 build: SIGNOFF PASS at both levels with spare cells and SRAM input diodes
=====================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit 6019331 with an empty build/, THREADS = 6 for the partition and 4 for the top, on cores 0 to 9, from 04:39 to 07:27 UTC. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each in both modes at every corner, and then every own check with its negative case. Both levels signed off. Every own check passed with its negative case failing, except the scan shift check, which failed on the spare flops (below). The target therefore ended in "make signoff: FAIL: checks/check-scan-shift exit 2".

The build differs from release 1.0 (run signoff_full_3) in four ways:

- Spare-cell clusters at both levels (flow/spare_cells.tcl), chosen after global placement: 25 clusters of ten in the partition and 18 in the top. Their flops hang on the core clock tree and are protected once the tree is built.
- A diode beside every SRAM input before global routing (flow/macro_diodes.tcl): 457 in each partition and 306 at the output FIFO.
- The partition's ECO stage judges slew and capacitance on its extraction with the capacitance times 1.12, as sign-off's slow corner takes it. It read 7 such violations on the routed database, repaired them in one round and ended at 0.
- The partition's ECO stage extracts its final.spef again after renaming nets apart from instances (7 renamed), so the partition's timing views time every net on its wire.

Two trial builds led to these settings. In the first, sign-off failed the spare flops as registers with no clock (constrained, 62 clock pins), their supply pins as unconnected (grid, since global_connect skips a dont_touch cell) and one flop output at 303.9 fF against 300 fF (electrical). In the second, the tree builder stopped on a dont_touch spare flop (ODB-0370).

beam_channel
------------

::

    SIGNOFF PASS beam_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    setup/func/slow_1p08V_125C   +0.081 ns  core_rst_n to u_ring_node.request_addr[4]/D
    hold/func/fast_1p32V_m40C    +0.026 ns  u_record_processor.u_loader.bank_class[4]/Q to u_store.u_memory/A_ADDR[4]

Power 15.79 mW (clock 6.46 mW), static IR drop 0.070% (0.84 mV, VDD), cell area 488,315 um², utilization 67.8%, wire length 1.255 m with 183,649 vias, 24,815 placed cells, 0 DRC violations. Bench 17 of 17 items through the top's bench, lines 100%, branches 99.74%, mutants 30 of 30 and 19 of 20. ``signoff run --release`` on this build: SIGNOFF PASS, 28 checks, the record check among them.

algenib
-------

::

    SIGNOFF PASS algenib: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C   +0.646 ns  u_channel0 to g_link[0].u_link_receiver.age[15]/D
    hold/func/fast_1p32V_m40C    +0.036 ns  u_record_emitter.write_data_q[31]/Q to u_output_fifo.u_sram/A_DIN[31]

Power 95.97 mW (SRAMs and partitions 63.16 mW, pads 10.75 mW, clock 8.28 mW), static IR drop 1.57% (18.9 mV) on VDD, cell area 366,006 um², wire length 1.216 m with 154,387 vias, 19,909 placed cells, 0 DRC violations. Bench 12 runs, lines 100%, branches 98.97%, mutants 29 of 30 and 19 of 20. The top's ECO stage read -0.009 ns of hold at fast, rerouted 27 nets and ended at +0.031 ns. ``signoff run --release`` on this build: SIGNOFF PASS, 30 checks, the record check among them.

Own checks
----------

=================== ======== ==========================================================================
check               result   figures
=================== ======== ==========================================================================
scan-shift          FAIL     the partition's 50 spare flops counted as flops without scan; passed on
                             the same build with the fixed check (below)
reset-x             PASS     no control output unknown after reset, RTL and synthesized netlists
flat-timing         PASS     func setup +0.162 ns slow, +1.961 ns fast; hold +0.103 ns slow,
                             +0.002 ns fast (u_channel2, bank_class[4] to the template store's
                             A_ADDR[4]); shift setup +6.572 ns slow, hold as func
lane-spread         PASS     0.497, 0.563, 0.590, 0.496 ns slow; 0.201, 0.232, 0.239, 0.201 ns fast
output-skew         PASS     0.813 ns slow, 0.606 ns fast (out_data[0])
clock-insertion     PASS     insertion 4.029 ns, skew 0.483 ns at slow
channels            PASS     40.00 um between u_channel0 and 1 and between 2 and 3
utilization         PASS     51.98% (the wrong case, 54.31%, fails)
=================== ======== ==========================================================================

Each negative case failed, as it must. The scan shift check knew no spare flops and failed on the 50 in the partition, since the specification places them outside the chains. Commit 6af074f leaves flops named spare_* out of its count of flops without scan. Between 6019331 and 6af074f only the hand-off scripts, the CI targets of the Makefile, the checks' Verilator job count and the scan shift check changed, none of them an input of a stage or of a sign-off run. The clone was then moved to 6af074f, and ``make check-scan-shift check-scan-shift-wrong`` ran on the same build: "PASS scan-shift", with the 236 spare flops of the chip left out of the chains, and its negative case failed on the broken lane chain as it must. So this run is not the one clean make signoff of a single commit that a release needs. A fresh clone of 6af074f builds the same layout, since no stage input changed, but that run has not been made.

Flat hold at fast is 0.024 ns below the partition's own +0.026 ns on the template store's address inside u_channel2, and 0.027 ns above the top's own +0.036 ns on the FIFO's write data (+0.063 ns flat).

Spare cells and antennas
------------------------

``make handoff`` lists the spares and measures the distance from every logic cell of the final database to the nearest cluster's centre:

::

    level beam_channel: 250 spare cells in 25 clusters
    logic cells: 23942, farthest from a cluster: 241.7 um (delaybuf_1_rx_clk), beyond 150 um: 24
    PASS spares of beam_channel
    level algenib: 180 spare cells in 18 clusters
    logic cells: 19199, farthest from a cluster: 1863.4 um (wire5619), beyond 150 um: 380
    PASS spares of algenib

All 24 partition cells beyond 150 um stand in the capture band, at most 26.5 um above the south edge, under the pulse buffer's centre. At the top, 230 of the 380 are long-wire repeaters (216 in the north strip), and the rest are the clock trunk, hold and rebuffer cells, the tx_clk tree and the output registers in their band, nearly all placed after the spares.

The stricter antenna reading (``make antenna-strict``) on the final GDS of both levels, against the same reading of release 1.0's GDS:

==================================== ============================================ ========================================
                                     release 1.0                                  this run
==================================== ============================================ ========================================
partition, worst gate                204.4, SRAM u_pulse_buffer B_BIST_DIN[0]     200.3, fanout5110/A (sg13g2_buf_1)
partition, inputs above 180          8 (one an SRAM input)                        5 (no SRAM input)
top's own cells, worst gate          194.4, _15524_/B_N                           187.5, _15862_/B
top's own cells, inputs above 180    6                                            5
SRAM inputs above 180, both levels   1                                            0
==================================== ============================================ ========================================

The target still fails, since standard-cell inputs remain above 90% of the limit; two gates of fanout5110 read 200.3. The kit's rule and check_antennas pass them, and they are left open.

.. image:: images/algenib_signoff_5.png
   :width: 900

.. image:: images/beam_channel_signoff_5.png
   :width: 600

The pictures were drawn from this run's final DEF files by flow/algenib/picture.py and flow/picture.py, with north up. The red bars mark the lane pads at the top and the lane pins' edge of the partition.
