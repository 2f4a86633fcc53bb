Power analysis of the workload window for release 1.3
=====================================================

Release 1.3 must bring the core power while the lanes carry traffic down to 85% of release 1.2's. This run finds where that power goes. It measures, over the power window of the workload run, how often every register bank of the revision 1 RTL takes a new value, how many SRAM accesses each record costs, and how the windowed power report of release 1.2 divides among units and clocks. It makes no RTL change. The savings below are estimates at the typical corner, from the same report's per-edge energies and the SRAM Liberty models.

The window is 1,393,643.295 to 1,448,995.665 ns, the file that the workload's power window generator writes, and it holds 6,365 rising core_clk edges (the generator counts 6,366 cycles, the one at the far boundary included). Until that file existed, the first bank table used the interval in which all four lane frames carry records, 1,393,637.552 to 1,449,000.000 ns, which the simulation gives from the first rise and last fall of lane0_frame to lane3_frame at the chip pins. The two differ by less than 6 ns at either end, and every figure here is on the generator's window.

Method
------

``make power-activity`` reads the RTL with Yosys (proc, flatten, opt_dff) and lists each flop with its register name, its clock traced through clock_gate, clock_mux and pad wrappers to its source, and its enable. A bank is a named register, split by enable where one register has several. flow/power/bank_activity.py then writes a probe that is bound into algenib. At each edge of a bank's own source clock inside the window, the probe counts the edge, and counts a change when the bank's value differs from the value at the previous edge. It also counts the edges of every clock gate's output, so a gated bank shows how often it is clocked as well as how often it changes. flow/power/sram_probe.sv, bound into beam_channel and algenib, counts each SRAM port's reads and writes at its own clock, by class of address, and flags a read after which no register loads the macro's output at the next edge. The bench is the locked tb/algenib_tb.sv with +test=workload, built by Verilator 5.046 with signoff's command line and the kit's SRAM, standard-cell and pad models. The same binary runs once over the whole run for the lanes' record times and exact per-record counts, and once with the window.

To know how often a gate would open, the enables of the ungated banks are measured too. Yosys writes the same RTL back, without flattening, with each flop's enable (its load condition as opt_dff finds it) on a wire of its own. That Verilog passes the workload bench as the RTL does, and a second probe counts the edges at which each bank's load condition is true. A bank that opt_dff finds no enable for is loaded on every edge.

``make power-units`` takes each cell's connections from the final odb of each level (flow/power/connections.tcl) and gives every cell of the power report a unit and a clock. Registers and macros take their unit from their hierarchical name. Other cells take the unit of the registers that they feed, else of those that feed them. Every buffer between a clock pin and its source counts as that clock's tree, and below a clock gate as the gated tree. The reports are the windowed baseline runs of release 1.2's databases (power only, same window, typical corner), whose cell figures sum to 27.107 mW for beam_channel and 65.618 mW for the top's own cells. Their power_mw (28.515 and 180.99 mW) adds each SRAM's Liberty access energy beyond the report's own figure, and the top counts each partition at 28.515 mW. Release 1.2's signed-off reports cover the whole 1,658 us run and give 15.788 and 32.819 mW, mostly idle clocking, so they are not used here. ``make power-savings`` combines the three. The run was ``make power-activity power-units power-savings power-activity-wrong``, with POWER_WINDOW naming the generator's window file and POWER_BEAM_CHANNEL and POWER_TOP the baseline's sign-off folders (by default the window comes from the lanes and the reports from build/signoff), on one core.

From the logs::

    run.log          run took 1652.5 us of simulated time, 0 truncated events
                     BENCH PASS
    enables_run.log  run took 1652.5 us of simulated time, 0 truncated events     (the RTL as Yosys writes it back)
                     BENCH PASS
    signoff power    PASS  power        5 of 5 items passed, 196 s            (beam_channel, windowed baseline)
                     note: activity is counted from 1.39364e+06 to 1.449e+06 ns of the run's 1.6581e+06
                     figures: power_mw=28.515
                     PASS  power        8 of 8 items passed, 80 s             (algenib_rev1, windowed baseline)
                     figures: power_mw=180.99
    savings.log      partition: held register 43.34 fJ (577 registers), leaf 17.50 fJ (249 leaves, 1759 sinks), gate 24.07 fJ
                     top: held register 43.44 fJ (533 registers), leaf 16.70 fJ (365 leaves, 2791 sinks)
    power-activity-wrong
                     counts are over (0.0, 1000000000000.0), not the window 1393643.295 1448995.665
                     no count of template_store.tap, template_store.params, template_store.coefficient, template_store.untaken

Register banks
--------------

The RTL has 19,910 flop bits in 1,774 banks. u_channel0 and the top are listed in banks.tsv, every bank in banks_all.tsv. The four channels are alike: the largest difference in a bank's share between them is 0.057, on the correlator's phase counters, since the channels start their records at different times.

============ ======== ====== ======= ================== ================= ========================
level        clock    bits   ungated changing an edge   clocked an edge   held while clocked
============ ======== ====== ======= ================== ================= ========================
u_channel0   core_clk 3,893  1,703   813                2,738             1,925
u_channel0   rx_clk   134    134     68                 134               66
u_channel0   ring_clk 195    195     0                  195               195
top          core_clk 2,765  2,765   156                2,765             2,609
top          tx_clk   55     55      28                 55                27
top          ring_clk 202    202     0                  202               202
============ ======== ====== ======= ================== ================= ========================

Every top register is ungated, and 94% of its core_clk bits hold at any edge. In a channel the gated banks (the sample banks, the correlator's lanes, the splitter's areas, coefficients and parameters) are clocked only when they change, so the bits held while clocked are those of the 1,703 ungated bits. The widest held banks:

==================================================== ===== ===== ===================
bank                                                 width share width x (1 - share)
==================================================== ===== ===== ===================
u_record_emitter.commit_words                        128   0.031 124.0
u_channel0.u_channel_registers.store_wdata           64    0     64.0
u_channel0.u_record_processor.u_splitter.coarse      56    0.006 55.6
u_channel0.u_ring_node.in_shift (ring_clk)           53    0     53.0
u_ring_head.in_shift (ring_clk)                      53    0     53.0
g_link[0 to 3].u_link_receiver.end_q                 40    0.006 39.7
u_coincidence_resolver event_start, event_end        40    0.006 39.7
u_time_order_merge time_q, end_q                     40    0.006 39.7
u_channel0.u_record_processor.u_splitter.peak2_value 38    0     38.0
u_channel0.u_record_processor.u_splitter.accumulator 36    0.019 35.3
==================================================== ===== ===== ===================

The banks that change on most edges are counters and the lane path: u_channel0.u_record_processor.cycle_count and u_cycle_counter.count_q (16 bits, every edge), the link receivers' age counters (16 bits, 0.94 to 1.0), the lane receiver's pb_addr, crc, word_index, word and byte registers (0.70 to 1.0 of rx_clk), the correlator's phase counters (0.91), the output port's beat registers (0.89 to 0.91 of tx_clk), and the two 512-bit sample banks of the window loader (0.56, gated, clocked exactly when they change). banks_busy.tsv lists them.

Power by clock and unit
-----------------------

The clock trees are the largest single consumer at both levels. All clock buffers are sg13g2_buf_8 apart from two sg13g2_buf_16 and nine inverters in the partition. A leaf drives 7.0 sinks on average.

============== ========= ============================= ====== ======== ========
level          clock     part                          cells  mW       share
============== ========= ============================= ====== ======== ========
beam_channel   core_clk  tree                          391    5.829    21.5%
beam_channel   core_clk  tree below clock gates        468    3.215    11.9%
beam_channel   core_clk  ungated registers             1,760  8.260    30.5%
beam_channel   core_clk  gated registers               2,190  6.042    22.3%
beam_channel   core_clk  clock gates                   10     0.028    0.1%
beam_channel   rx_clk    tree                          66     0.350    1.3%
beam_channel   rx_clk    registers                     134    0.378    1.4%
beam_channel   ring_clk  tree and registers            238    0.149    0.6%
beam_channel   SRAMs     pulse buffer, template store  2      1.717    6.3%
algenib_rev1   core_clk  tree                          503    8.035    12.2%
algenib_rev1   core_clk  registers                     2,796  12.639   19.3%
algenib_rev1   tx_clk    tree and registers            73     0.317    0.5%
algenib_rev1   ring_clk  tree and registers            251    0.174    0.3%
algenib_rev1   pads                                    118    42.854   65.3%
============== ========= ============================= ====== ======== ========

By unit, beam_channel's 27.107 mW is 9.46 mW of clock trees, 4.36 mW window loader, 3.88 mW doublet splitter, 3.32 mW correlator, 1.55 mW pulse buffer, 1.49 mW channel registers and 3.05 mW in the rest. The top's core cells (22.76 mW, its 65.618 mW less the pads) are 8.26 mW of clock trees, 6.92 mW link receivers, 2.17 mW top registers, 1.73 mW record emitter and 3.68 mW in the rest. In every unit the registers take nearly all the power and the logic little, since the activity comes from a zero-delay simulation and leaves glitches out. The 20 largest instances (largest.tsv) are the two SRAMs and core clock buffers in the partition, and in the top the output pads (out_clk 9.10 mW, each out_data pad 1.8 to 2.2 mW) and u_pad_scan_out8 at 1.55 mW, a scan output that follows the top's core chain in functional mode. Without the pads, the top's largest is the output FIFO (0.73 mW) followed by the core_clk trunk buffers.

Read together, the baseline's core power in the window is about 138.1 mW (180.99 mW less the pads' 42.85 mW), and 46.1 mW of it is clock trees and 45.7 mW ungated core_clk registers, which mostly hold.

SRAM accesses
-------------

Per record over the whole run (48 records a channel, 48 events), and in the window for all instances at the Liberty energy of the typical corner. The energies were read from the kit's Liberty files: 256x64 read 49.634 pJ and write 63.4365 pJ, 512x16 read 19.5664 and write 23.4667 pJ a port, 512x32 read 36.0099 and write 42.3165 pJ a port.

============== ==== ====== ============================ =========== ====== ============ ========= =========
SRAM           port access class                        per record  needed window count window mW excess mW
============== ==== ====== ============================ =========== ====== ============ ========= =========
pulse buffer   A    write  words 0 to 51                52          52     8,992        3.812     0
pulse buffer   A    write  words 52 to 63, never read   12          0      2,073        0.879     0.879
pulse buffer   B    read   window words 0 to 35         36          36     6,078        2.149     0
pulse buffer   B    read   area words 36 to 51          16          16     2,672        0.945     0
template store A    read   template taps                32          8      5,337        4.786     3.589
template store A    read   class parameters             1           1      168          0.151     0
template store A    read   doublet coefficients         0           0      0            0         0
output FIFO    A    write  event words                  36 an event 36     1,472        1.125     0
output FIFO    B    read   event words                  36 an event 36     1,424        0.926     0
============== ==== ====== ============================ =========== ====== ============ ========= =========

No read was found after which no register takes the output: 0 on every pulse buffer port B, template store and output FIFO port B in the window. The template store carries no ring access in the window. The pulse buffer's reserved words and CRC word are written and never read. The correlator reads each of a class's 8 template words once in each of its four passes. The power report counts less for the macros than these Liberty figures: 1.45 against 1.93 mW for a pulse buffer, 0.27 against 1.20 mW for a template store, 0.73 against 2.05 mW for the output FIFO. The baseline's power_mw for beam_channel stands 1.408 mW above the sum of its cells, which is the difference for a channel's two macros (0.477 and 0.931 mW) to the rounding.

Findings and planned fixes
--------------------------

================================================== ==================================================== ========
finding                                            planned fix                                          net mW
================================================== ==================================================== ========
ungated banks hold on most edges, clocked anyway   a clock gate for each of the 134 banks of 8 bits or  39.6
                                                   more with a load condition, enabled by it or by the
                                                   bank's own reset
  of which the doublet splitter (17 banks)                                                              11.3
  of which the link receivers (49 banks)                                                                8.2
  of which the channel registers (4 banks)                                                              3.8
  of which the record processor's own (8 banks)                                                         3.5
  of which the window loader's descriptors (8)                                                          3.0
  of which the ring nodes (6 banks)                                                                     2.4
  of which the link sender (5 banks)                                                                    2.4
  of which the record emitter (13 banks)                                                                2.1
  of which the top registers (10 banks)                                                                 1.4
banks loaded on every edge that seldom change      a new enable and a clock gate, 50 banks of 8 bits    up to
                                                   or more                                              12.8
template store read four times a record            hold the class's 8 words in 512 gated registers,     3.41
                                                   loaded once a record (3.59 gross, 0.18 for loads
                                                   and gates)
pulse buffer words 52 to 63 written                write enable only for words 0 to 51                  0.88
================================================== ==================================================== ========

The gating figures take, for each ungated bank, the edges at which its gate would stay shut times its width, at 43.3 fJ for a held register and 17.5 fJ for its share of a leaf buffer (16.7 fJ in the top), less 24.1 fJ an edge for the gate. These are the windowed report's own figures for registers that never changed in the window and for the ungated leaves. The first row opens each gate on the bank's measured load condition, which is true on the bank's changes and seldom more, except in the time-order merge, whose time_q, end_q and amplitude_q load on 51% of edges and change on 0.6 to 2.6%. The buffers above the gates keep running, and a gate shared by several banks of one load condition costs less than one for each. The second row is an upper bound, because its new enables are taken as true only when the bank changes. Those banks (the correlator's stream_value, the splitter's product, partial and operand registers, and the channel registers' counters of crc_errors, full_drops, unresolved, pulses and records) are loaded on every edge today, so each needs an enable that the locked cases can be shown to cover. Banks under 8 bits would add 7.6 mW more and are left ungated. The first row alone, with the two SRAM fixes, is 43.9 mW against the 20.7 mW that 85% of the 138.1 mW asks for. Each gated enable must include the bank's own reset, as the design review of the change request for release 1.3 (finding 23) requires.

The busy banks offer little. The counters change on every edge by design. The sample banks change exactly when clocked, and their 3.4 mW a channel (1,024 registers at 3.32 uW) comes from rotating 512 bits on 56% of edges. Addressing the window by index instead would need four 16-bit 32-to-1 multiplexers for each bank and is not estimated here. The clock trees (46.1 mW) are outside the RTL. Their leaves drive 7 sinks each, all through sg13g2_buf_8, which the clock tree settings decide.

Not run or not checked: no RTL change was made or simulated, so every saving is an estimate and none is a measured before-and-after figure. The estimates are at the typical corner with glitch power left out. The workload has singlets only, so the doublet coefficient reads are not exercised. The partition's copies 1 to 3 were compared with u_channel0 by share only. The core figure of 138.1 mW subtracts the pad cells' power in the top's report from its power_mw and is not the baseline's own core figure, which the baseline record gives.
