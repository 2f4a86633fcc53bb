Power baseline of release 1.2 in the traffic window
===================================================

Release 1.2 reported 95.97 mW for the chip and 15.79 mW for a partition, averaged over the whole workload run of 1,658.1 us. About 55 us of that run carries lane traffic on all four lanes. The rest loads the templates over the 10 MHz ring. The release 1.3 power target is set on the core power (power_mw less pad_power_mw) while the lanes carry traffic, so this run measures release 1.2 again in a fixed window of that traffic, with the SRAM energy counted by access. It uses release 1.2's own build (commit e95668c) and only the power and ir checks of the sign-off command, each level in a folder of its own.

Window
------

flow/power/workload_window.py builds the locked bench on the RTL of designs/algenib.json with the kit's SRAM models and the options of the sign-off command's bench build, and runs it with the plusargs of the power run (test=workload,cases=cases: ``+verilator+seed+1 +test=workload +cases=tests/cases +period_ns=8.695``). Probes in flow/power/workload_probe.sv are bound into the chip at the four lane frame pins and into every SRAM model at each port. A lane carries records while its frame strobe is high. Between records a lane may idle for one word (20 ns), which the check accepts up to 40 ns. From build/power/measure.log::

    lane 0: records from 1387540.000 to 1449000.000 ns, 1 idle steps, the longest 20.000 ns
    lane 1: records from 1389566.192 to 1451021.600 ns, 2 idle steps, the longest 19.992 ns
    lane 2: records from 1391611.108 to 1453087.972 ns, 0 idle steps, the longest 0.000 ns
    lane 3: records from 1393637.552 to 1455089.840 ns, 0 idle steps, the longest 0.000 ns
    all four lanes carry records from 1393637.552 to 1449000.000 ns; window 1393643.295 to 1448995.665 ns, 6366 core_clk cycles

The window is rounded inward to whole core_clk cycles of 8.695 ns counted from time zero: from_ns = 1393643.295 and to_ns = 1448995.665, 55,352.37 ns. The partition's power run simulates the same chip bench and takes its activity from dut.u_channel0 (the bench's instance in designs/beam_channel.json), so the same times apply at both levels. The generator gives the same lane times, window and SRAM counts from release 1.2's partition bench (the revision 0 bench and RTL of designs/beam_channel.json), from its revision 1 configuration (designs/algenib_rev1.json) and from the current RTL. Both levels' power notes read ``activity is counted from 1.39364e+06 to 1.449e+06 ns of the run's 1.6581e+06``.

SRAM energy and counts
----------------------

Each port's state is taken at its clock's rising edge, as the kit's model samples it: MEN, REN and not WEN is a read, MEN, WEN and not REN a write, all three both. Each state's energy is the clock pin's rise_power for that ``when`` group in the kit's Liberty at the power corner (files RM_IHPSG13_*_typ_1p20V_25C.lib). The library's unit is 1 pF x 1 V², so 1 pJ a toggle, and every fall_power of these groups is 0.

=============================== ==== ============= ===================== ============= ======================= =========== =======================
SRAM                            port read (pJ)     Liberty line          write (pJ)    Liberty line            both (pJ)   Liberty line
=============================== ==== ============= ===================== ============= ======================= =========== =======================
RM_IHPSG13_1P_256x64_c2_bm_bist A    49.6340       669                   63.4365       651                     72.5565     660
RM_IHPSG13_2P_512x16_c2_bm_bist A, B 19.5664       673, 2040             23.4667       655, 2022               25.7036     664, 2031
RM_IHPSG13_2P_512x32_c2_bm_bist A, B 36.0099       673, 2040             42.3165       655, 2022               47.6101     664, 2031
=============================== ==== ============= ===================== ============= ======================= =========== =======================

The 72.56 pJ of the 256x64 datasheet is the state with read and write enabled together (``when : "A_MEN & A_WEN & A_REN"``), which no wrapper drives. Counts in the window, from the same simulation (every SRAM, to show how the four partitions compare), with the power that they give over 55,352.37 ns:

============================================== ==== ===== ===== ==== ==========
instance                                       port read  write both counted mW
============================================== ==== ===== ===== ==== ==========
u_channel0.u_pulse_buffer.u_sram               A    0     2,767 0    1.17307
u_channel0.u_pulse_buffer.u_sram               B    2,132 0     0    0.75364
u_channel0.u_record_processor.u_store.u_memory A    1,336 0     0    1.19798
u_channel1.u_pulse_buffer.u_sram               A    0     2,767 0    1.17307
u_channel1.u_pulse_buffer.u_sram               B    2,192 0     0    0.77485
u_channel1.u_record_processor.u_store.u_memory A    1,368 0     0    1.22667
u_channel2.u_pulse_buffer.u_sram               A    0     2,766 0    1.17265
u_channel2.u_pulse_buffer.u_sram               B    2,236 0     0    0.79040
u_channel2.u_record_processor.u_store.u_memory A    1,417 0     0    1.27061
u_channel3.u_pulse_buffer.u_sram               A    0     2,765 0    1.17222
u_channel3.u_pulse_buffer.u_sram               B    2,190 0     0    0.77414
u_channel3.u_record_processor.u_store.u_memory A    1,384 0     0    1.24102
u_output_fifo.u_sram                           A    0     1,472 0    1.12533
u_output_fifo.u_sram                           B    1,424 0     0    0.92639
============================================== ==== ===== ===== ==== ==========

No other state occurred, and no port was clocked with its BIST inputs selected. The counts agree with the duties of the sign-off command's own netlist simulation in the window: 1,336 reads in 6,366 cycles is a duty of 0.20987 against 0.209942 on u_memory.A_REN, 2,132 is 0.33490 against 0.334943 on B_REN, and the output FIFO's 1,472 writes and 1,424 reads (3,183 tx_clk cycles) give 0.23123 and 0.44738 against 0.231255 and 0.447428.

The four partitions do not count the same. The beam offsets shift each channel's processing against the window, so the pulse buffer's reads range from 2,132 to 2,236 and the template store's from 1,336 to 1,417. The partition's run counts u_channel0, the lowest, and the top counts that figure four times: the four channels' SRAMs count 12.720 mW where four times channel 0 gives 12.499 mW, 0.22 mW less.

Cause of the low SRAM figure
----------------------------

The two SRAMs of a partition count 0.0218 mW in release 1.2 (u_pulse_buffer.u_sram 0.020490 mW, u_memory 0.001310 mW in its power/instances.tsv). The clock pin's internal_power groups each carry a ``when`` condition over MEN, WEN and REN, and OpenSTA weighs each group by the product of those pins' duties as if they were independent. The wrappers drive MEN and REN (or MEN and WEN) from one net, so a read's real weight is the REN duty, where OpenSTA takes the square of it. Over the whole run the template store's REN duty is 0.834% (release 1.2's activity.tcl: A_MEN 0.00846996, A_REN 0.00833885, A_WEN 0.000131114), so a read is weighed at 0.0071% instead of 0.834%, 118 times too little.

This was confirmed in OpenSTA alone (sta on the 256x64 Liberty with one instance, the four pins at release 1.2's activity and every other pin held, build folder power/sram_state). Its internal power follows the product of the duties for every set tried:

=========================== ========================== ===================================== ==============================
duties MEN, WEN, REN        OpenSTA internal power     states weighed as independent         reads as MEN and REN together
=========================== ========================== ===================================== ==============================
0.00847, 0.000131, 0.00834  0.891 uW                   0.714 uW                              47.6 uW
0.5, 0.5, 0.5               2708.7 uW                  2708.2 uW                             2853.8 uW
1, 0, 1                     5708.5 uW                  5707.7 uW                             5707.7 uW
0, 0, 0                     0.176 uW                   0                                     0
=========================== ========================== ===================================== ==============================

The remaining 0.18 uW is the control pins' own internal power. With release 1.2's whole-run duties the clock pins would count 43.5 uW (pulse buffer writes), 29.5 uW (its reads) and 48.6 uW (template store) by access, against 2.6, 0.8 and 0.7 uW by the product. In the window the duties are higher, so the product errs less, but the template store still counts 0.267 mW where its reads cost 1.198 mW (0.2099² against 0.2099), and the pulse buffer 1.450 mW against 1.927 mW. Its write port is nearly always enabled in the window (A_MEN duty 0.9996), so only its read port is short.

macro_mw for each SRAM is the counted power less the SRAM's own total_w in the level's power/instances.tsv of the windowed run without macro_mw, so that the report's figure for the SRAM becomes the counted one:

================================ =========== ============================ ================ ============
SRAM                             level       own figure in the window     counted          macro_mw
================================ =========== ============================ ================ ============
RM_IHPSG13_2P_512x16_c2_bm_bist  partition   1.44992 mW                   1.92671 mW       0.47679
RM_IHPSG13_1P_256x64_c2_bm_bist  partition   0.26681 mW                   1.19798 mW       0.93117
RM_IHPSG13_2P_512x32_c2_bm_bist  top         0.73464 mW                   2.05173 mW       1.31709
================================ =========== ============================ ================ ============

The counted power replaces the whole of the SRAM's own figure, so the energy of its data and address pins and its leakage (0.16 to 0.32 uW) is no longer counted.

Partition power at the top
--------------------------

The top counts a hardened partition with the power of a partition report only when that report's inputs include the partition's GDS. A run of the power and ir checks alone does not read the GDS, so naming the windowed partition report in the beam_channel [[macro]] was not enough: that top run counted each partition by its Liberty view, which states no power (u_channel0 to u_channel3 at 0.0 W in instances.tsv), with only this note::

    note: the power of beam_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

It was stopped, and the top's run now sets power.macro_mw.beam_channel = 28.51487 from the partition's windowed report, which the generator reads once that report's note names the same window. Without either setting, the first windowed top run counted the released figure::

    note: each beam_channel counts with the 15.79 mW of its own run
    figures: power_mw=128.77

The final top run gives the same Liberty note above, beside the partition's own figure ``28.51 mW on the run test=workload, mode func, corner typ_1p20V_25C``. Its power_mw of 180.9944 mW is the top's own share of 66.9349 mW (its first windowed run's 128.7693 mW less four times 15.78787 mW, plus the output FIFO's macro_mw of 1.31709 mW) and four times 28.51487 mW.

Results
-------

Power in mW, on release 1.2's layout, in the window, at typ_1p20V_25C in mode func. The top's internal, switching and leakage power cover its own cells and the output FIFO's own figure only. The partitions and every macro_mw are in its macro group.

=========================== ==================== =================== ======================== =======================
figure                      partition, whole run partition, window   top, whole run           top, window
=========================== ==================== =================== ======================== =======================
power_mw                    15.788               28.515              95.970                   180.994
clock                       6.463                9.560               8.279                    8.279
sequential                  9.179                14.764              13.608                   12.901
combinational               0.125                1.066               0.174                    0.864
macro                       0.022                3.125               63.156                   116.111
pad                         0                    0                   10.754                   42.839
internal                    12.901               21.945              21.352                   31.294
switching                   2.867                5.143               11.410                   34.266
leakage                     0.020                0.020               0.057                    0.057
core power                  15.788               28.515              85.216                   138.155
SRAMs, power report's own   0.022                1.717               0.004                    0.735 (FIFO)
SRAMs, counted                                   3.125                                        2.052 (FIFO), 14.550 chip
=========================== ==================== =================== ======================== =======================

The whole-run columns are release 1.2's sign-off (runs/signoff_full_6). The chip's SRAMs count 14.550 mW in the window (four partitions at 3.125 mW and the FIFO at 2.052 mW), where the power report's own figures give 7.602 mW.

Static IR drop in the window, the worst point of each rail:

======= ========================= ============================ ===================== ===========================
rail    partition, window         top, window                  both levels           specification
======= ========================= ============================ ===================== ===========================
VDD     0.09975%, 1.2 mV          2.4299%, 29.2 mV             2.53%                 1.0% partition, 2.0% top
VSS     0.061667%, 0.74 mV        1.5482%, 18.6 mV             1.61%                 1.0% partition, 2.0% top
======= ========================= ============================ ===================== ===========================

Release 1.2 exceeds the top's share of the IR drop limit in the traffic window: VDD drops 2.43% in the top, at clkbuf_1_1_4_ring_clock (3647, 1046.61), the point that gave 1.571% over the whole run. The sign-off command's line::

    FAIL  ir           1 of 2 items passed, 249 s
            fail drop/VDD: 2.4299 % (at most 2), 29.2 mV at clkbuf_1_1_4_ring_clock (3647, 1046.61)

Together with the partition the drop is 2.53% on VDD and 1.61% on VSS, within the 3% per rail. The partition holds its 1.0% share. The top's figure rests on the partitions' power given as macro_mw, which the command marks as an estimate.

Runs
----

All runs are pinned to three cores and started from release 1.2's checkout, in folders of their own under the build folder's baseline/, with run-time copies of signoff/beam_channel.toml and signoff/algenib_rev1.toml that add the generated include and are otherwise release 1.2's (default corner and mode)::

    signoff run first/beam_channel.toml --only power -j 1 --out first/signoff_beam_channel      # window only
    signoff run first/algenib_rev1.toml --only power -j 1 --out first/signoff_algenib_rev1      # window only
    workload_window.py write --trace workload_algenib_rev1/run.log --out final \
        --level beam_channel=first/signoff_beam_channel/power/instances.tsv \
        --level algenib_rev1=first/signoff_algenib_rev1/power/instances.tsv \
        --partition-report final/signoff_beam_channel/report.json
    signoff run final/beam_channel.toml --only power,ir -j 3 --out final/signoff_beam_channel
    signoff run final/algenib_rev1.toml --only power,ir -j 3 --out final/signoff_algenib_rev1

The partition's include is written before its final run, and the top's after it. The partition's final run took 196 s for power and 313 s for ir, the top's 80 s and 249 s.

Not checked here: glitch power, which the command's zero-delay activity leaves out; the SRAMs' pin energies and leakage, which the counted figure replaces; and the spread between the four partitions, which the top does not see. The committed settings of the current configuration carry these release 1.2 figures until release 1.3 has its own power runs, and make check-power-settings fails on the current build until then.
