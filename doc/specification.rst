Algenib-EVB specification
=========================

Algenib-EVB builds cell events for a four-laser spectral flow cytometer. The detector front-end of each laser sends pulse records over its own source-synchronous lane. The chip checks every record, correlates its summed waveform with a stored pulse template, splits doublets into two pulses, and merges the pulses of the four beams in time order into events, which leave on a 16-bit bus to the host bridge. The die is built in IHP SG13G2 with a full pad ring, and the core clock runs at 115 MHz (8.695 ns). Formats, arithmetic, registers and reset behaviour at the ports are given in the interface specification, and the pinout, board timing and test set-up in the integration notes.

Levels and units
----------------

Two levels are hardened. The partition beam_channel serves one beam and is placed four times, as u_channel0 to u_channel3, all in orientation R0. The top level algenib contains the pad ring, the event logic, the output FIFO and the four instances.

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 26

   * - level
     - units
     - planned cells
     - SRAMs
   * - beam_channel
     - lane receiver, pulse buffer, window loader, template store, template correlator, doublet splitter, link sender, ring node
     - 19,500
     - RM_IHPSG13_2P_512x16_c2_bm_bist (pulse buffer), RM_IHPSG13_1P_256x64_c2_bm_bist (template store)
   * - algenib
     - pads, clock and reset generation, four link receivers, time-order merge, coincidence resolver, record emitter, output FIFO, output port, ring head and counters
     - 15,000
     - RM_IHPSG13_2P_512x32_c2_bm_bist (output FIFO)

The planned cells are synthesized standard cells, and the section Sizes derives them. The chip has nine SRAMs. Every SRAM, clock gate and synchronizer is instantiated through a wrapper module.

The only parameter of beam_channel is MAC_LANES, the number of multiply-accumulate lanes in the correlator. It takes 4 or 8, the values that divide the 16 shifts evenly, and is 4.

Data flow
---------

A lane record is 64 words of 16 bits. The lane receiver captures one byte on each edge of the forwarded clock, pairs the bytes into words, checks the CRC-16 and writes one word per rx_clk cycle into the next free slot of the pulse buffer. The buffer holds eight records and is also the crossing into core_clk, since port A writes on rx_clk and port B reads on core_clk. A record is committed to the core side only when its CRC passes. A record that fails, or that starts while no slot is free, is dropped and counted.

The window loader reads the header, the timestamp and the 32 samples of a committed record (36 reads) into one of two window banks, so that the next record loads while the current one correlates. The correlator spreads its MAC_LANES lanes over the 16 shifts. Lane j computes the shifts j, j + MAC_LANES and so on, every lane takes the same template tap in each cycle, and the window moves through a shift register. The template store is therefore read for one 16-bit tap a cycle, which is one 64-bit word every four cycles whatever MAC_LANES is. Multiply and accumulate are separate pipeline stages. A record takes 512/MAC_LANES + 16 core cycles.

The doublet splitter finds up to two peaks among the 16 correlation values, fits both amplitudes with the stored inverse-Gram coefficients and computes the split ratio with a sequential divider. One shared 17 x 17 multiplier serves the fit and the area split. It forms two 17 x 9 partial products in one stage and adds them in the next, since the whole product takes more than a core_clk period at slow. It then reads the 16 areas from the pulse buffer a second time and splits them. A slot is released only after these reads. The link sender sends each pulse to the top as 21 beats on a valid/ready link. The template store holds the taps of eight width classes, the fit coefficients for each class and peak separation, and the thresholds.

In the top, a link receiver for each channel corrects the time of the pulse at the head of its link by the beam's delay offset and holds its header. The time-order merge releases one head at a time, the one with the earliest corrected time. Each link receiver holds up to 13 of its head's 16 area beats while the head waits, so that the channel can fit its next record, and passes them to the record emitter after the release. The coincidence resolver joins released pulses into events and aborts ambiguous ones. Its decision is a 40-bit compare, a select and the window update, and it must complete in one core_clk cycle. The record emitter writes each pulse's area words into the output FIFO behind four reserved words, and fills those words when the event is committed. The output port sends a committed event on tx_clk as two 16-bit beats for each 32-bit word, with no idle beat inside an event or between events.

Throughput
----------

The lane sets the rate. A record is 64 rx_clk cycles of 20 ns, which is 1.28 us or 147.2 core cycles. Every later stage must finish its share of a record in that time.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - stage
     - work for one record or event
     - core cycles
     - budget
   * - lane
     - 64 words, one for each rx_clk cycle
     - 147.2
     - sets the rate
   * - pulse buffer port B
     - 36 window reads and 16 area reads
     - 52
     - 147.2
   * - correlator, MAC_LANES = 4
     - 512/4 + 16, with the next window loading meanwhile
     - 144
     - 147.2
   * - correlator, MAC_LANES = 8
     - 512/8 + 16
     - 80
     - 147.2
   * - link, one channel
     - 21 beats for a pulse, 42 for a doublet
     - 42
     - 144
   * - merge, four-beam event
     - 20 core cycles for each released pulse, one pulse at a time (measured in the throughput run)
     - 80
     - 147.2
   * - output, four-beam event
     - 36 words of 32 bits, 72 beats on tx_clk
     - 144
     - 147.2

A channel sustains one record every 512/MAC_LANES + 16 core cycles, 144 with four lanes and 80 with eight. Beat 4 of each pulse carries the commit count, which the merge needs for its timeout, so a pulse is 21 beats rather than 20.

The sustained workload drives all four lanes back to back with singlets in four-beam coincidence, with the delay offsets at the largest supported spread and every clock at its nominal period. Its activity gives the power figures. At the nominal lane rate no backlog builds, so the throughput figure cycles_per_record, the mean number of core cycles per record seen at the pins while the channels hold a backlog, is taken after a backlog has been built, by a burst that the output cannot carry or, in simulation, by lanes that run faster than the 50 MHz that the pins are timed for. The figure must be 144 or less. Under overload, such as doublets at the full rate or pulses that never coincide, the output FIFO fills, the links stall and the pulse buffers fill. Records are then dropped and counted, and no data is corrupted.

Delay offsets and merge timing
------------------------------

The lasers cross the sample stream at different points, so the pulses of one particle carry timestamps that differ by the beam delays. The merge subtracts each beam's offset (OFFSET0 to OFFSET3, in ticks, where one tick is one core cycle). The pulses of the beam with the smallest offset reach the merge first and wait there for the others, and only the pulse buffers upstream can hold records meanwhile.

A slot is busy for about 2.6 record times without any wait (write, correlation, split and link), which leaves about 5.4 of the eight slots to cover the wait. At a mean rate of r records per core cycle on a lane, the buffers therefore absorb an offset spread of about 5.4/r core cycles. At the full lane rate (r = 1/147.2) this is about 795 cycles. The supported spread is 700 ticks (6.1 us), and the offset registers store any larger value as 700. The remaining 95 cycles or so cover the differences in commit time described below. At lower rates the margin grows.

A head is released when all four links hold a head, or when its age since commit has reached its beam's timeout and no pulse that could be earlier is still on its way. A pulse is on its way while its channel holds it committed but not yet sent, which link_pending shows, or while its header is partly received, and a timeout release waits for both. Before commit a pulse is not visible to the top. MERGE_WAIT must therefore exceed the largest offset spread plus the largest difference between the commit times of one particle's pulses beyond that spread. That difference contains the latency differences of the front-ends, the commit crossing, and the position of the pulse in its record, which adds up to 60 ticks because a pulse's time is its record's timestamp plus four ticks for each shift of its peak.

Each beam's timeout is MERGE_WAIT less that beam's offset above the smallest offset, or 0 if that is negative. The heads of one particle's pulses then time out at about the same cycle on every beam. With one beam dark, the earliest beam's pulses wait MERGE_WAIT once, and not the spread a second time behind each later beam. The resolver uses MERGE_WAIT as its idle time. An open event is committed, and an aborting resolver returns to idle, when no pulse has been released for MERGE_WAIT cycles. The resolver counts no idle time while the merge holds back a head that is due, because all four links hold a head or a held head has reached its timeout, whether for a pulse on its way, for room in the output FIFO or for the record emitter.

The coincidence window WINDOW must be shorter than the smallest peak separation that the splitter resolves, 4 x min_sep ticks, or every resolved doublet would abort its event. Timestamps are compared by the sign of their 40-bit difference, so the order holds across the wrap of the counter while the times compared lie less than 2^39 ticks apart.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 38 10 14 18

   * - clock (SDC name)
     - source
     - period (ns)
     - uncertainty, setup / hold (ns)
     - relation
   * - core_clk
     - pad core_clk, north edge
     - 8.695
     - 0.25 / 0.05
     - reference
   * - tx_clk
     - core_clk divided by 2 in the top, defined at the clock mux output
     - 17.39
     - 0.35 / 0.05
     - synchronous to core_clk
   * - out_clk
     - tx_clk through a delay cell matched to one clock-to-output, defined on port out_clk
     - 17.39
     - 0.35 / 0.05
     - synchronous to core_clk
   * - rx_clk0 to rx_clk3 (rx_clk inside beam_channel)
     - pads lane0_clk to lane3_clk, captured on both edges
     - 20
     - 0.4 / 0.05
     - asynchronous
   * - ring_clk
     - pad ring_clk
     - 100
     - 2.0 / 0.05
     - asynchronous

The four lane clocks come from separate front-end boards and are asynchronous to the core and to each other. ring_clk is asynchronous to all others.

The design has two modes.

=========== ========= ======= ===============================================================================================
mode        test_mode scan_en clocks and settings
=========== ========= ======= ===============================================================================================
func        0         0       every clock at the period in the table above
shift       1         1       core_clk, lane0_clk to lane3_clk and ring_clk at 50 ns with the uncertainties above, the tx_clk
                              registers on core_clk through the clock mux, reset synchronizers bypassed, clock gates enabled
=========== ========= ======= ===============================================================================================

Setup and hold are met in both modes at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

Crossings
---------

=========================================================== =============================================================
crossing                                                    carried by
=========================================================== =============================================================
rx_clk to core_clk, record data                             pulse buffer, port A on rx_clk and port B on core_clk
rx_clk to core_clk, committed slots                         Gray-coded slot pointer, two-flop synchronizer
core_clk to rx_clk, released slots                          Gray-coded slot pointer, two-flop synchronizer
ring_clk to core_clk, register writes and template words    held data qualified by a synchronized request toggle
core_clk to ring_clk, register reads and counters           held data qualified by a synchronized acknowledge toggle
reset of one side of a crossing to the other side           held request and acknowledge levels, two-flop synchronizers
reset pads to each domain                                   two-flop reset synchronizers
core_clk to tx_clk, output FIFO and its pointers            none needed, since tx_clk is derived from core_clk
=========================================================== =============================================================

Resets
------

All resets are active low and synchronous to the domain that they reset. core_rst_n is synchronized once in the top and reaches the top and the four channels through pipeline registers of equal depth, so every core_clk register leaves reset in the same cycle and the cycle counters of the five levels agree. The tx_clk divider is reset after the tx_clk registers and released at least two core cycles before them, so tx_clk edges reach those registers while they are in reset. lane_rst_n enters each channel raw and is synchronized to that channel's rx_clk there. ring_rst_n is synchronized once in the top and pipelined along the ring, one stage for each node.

Each crossing is reset as a unit. A domain's reset reaches the far side of every crossing that it touches as a held request through that side's own synchronizer, and the far side acknowledges it. Toggle receivers load their last-seen value while in reset, so a reset is never taken as a request. While a lane side is in reset or its clock is stopped, only its own channel waits. Any core reset forces out_valid low. The effect of each reset alone and its minimum length are given in the interface specification, section Resets.

Sizes
-----

Planned sizes
~~~~~~~~~~~~~

The requirements estimated 17,000 placed cells for a partition and 11,000 for the top, about 79,000 for the chip. MAC_LANES was set by the first synthesis, to the value whose cell count came nearest 17,000. beam_channel gave 19,457 cells with four lanes and 26,858 with eight (run beam_channel_synth_1), so MAC_LANES is 4. The top gave 12,226 cells in its first synthesis (run algenib_place_1).

The planned sizes were then corrected from the first synthesis to about 19,500 synthesized cells for beam_channel and about 15,000 for algenib, which makes about 4 x 19,500 + 15,000 = 93,000 synthesized cells for the chip. The frozen netlists hold 19,525 standard cells in the partition and 14,927 in the top, pads and macros aside (utilization check in run signoff_full_1). The top grew mainly because each link receiver holds area beats while its head waits in the merge (run algenib_place_3) and because its adders use the parallel-prefix carry map (run algenib_place_5).

Ceiling
~~~~~~~

The cells limits of the specification, 34,000 for beam_channel and 22,000 for algenib, are ceilings against synthesis settings, not planned sizes. They are twice the first estimates, so that either value of MAC_LANES and the corrected sizes fit below them, while a synthesis setting that inflates the netlist well beyond the design does not. The sign-off size check counts synthesized cells without buffers and tie cells against them. In run signoff_full_1 it counted 19,498 cells in the partition and 14,924 in the top, and its bars were 51,000 and 33,000.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

flow/cell_kinds.py counts a level's placed cells by kind, from its final netlist against its synthesized netlist. A cell whose name is found in the synthesized netlist is synthesized logic, even where a later stage changed its master. Flops that became scan flops therefore count as synthesized, and so do cells that repair resized, since a resized cell cannot be told from a synthesized one by name. Cells added later are classified by the prefix that each stage gives them, and tie cells by their master, since they are named after their load. A cell that fits no kind is listed in a row of its own. The script stops with an error on a netlist that it cannot read or that holds no cell.

The table gives the counts of run signoff_full_4. The partition's netlist is the one that its ECO stage wrote. The top's ECO stage writes no netlist, so the top was counted on the netlist that the sign-off command exported from the top's final database, which leaves out cells without signal pins. The top's fill, decap and pad ring cells are therefore taken from the master list in the log of the same export.

.. list-table::
   :header-rows: 1
   :widths: 28 40 11 11 10

   * - kind
     - instances
     - beam_channel
     - algenib
     - chip
   * - synthesized logic
     - names of the synthesized netlist
     - 19,522
     - 14,925
     - 93,013
   * - scan-only additions
     - scan_out_buffer*
     - 3
     - 0
     - 12
   * - clock tree
     - clkbuf*, delaybuf*, clock_*, lane_capture_clock, lane_write_clock, tx_output*
     - 966
     - 568
     - 4,432
   * - copies of synthesized cells
     - the lane clock's inverter, one copy for each falling-edge capture flop
     - 9
     - 0
     - 36
   * - fanout and slew buffers
     - fanout*, wire*, max_length*, max_cap*, load_slew*, split*
     - 2,229
     - 2,880
     - 11,796
   * - hold cells
     - hold*
     - 310
     - 169
     - 1,409
   * - timing repair
     - rebuffer*, clone*
     - 57
     - 20
     - 248
   * - port buffers
     - input*, output*, port_buffer*
     - 38
     - 0
     - 152
   * - tie cells
     - sg13g2_tiehi, sg13g2_tielo
     - 882
     - 691
     - 4,219
   * - antenna cells
     - ANTENNA*, partition_diode*, macro_diode* (sg13g2_antennanp)
     - 549
     - 476
     - 2,672
   * - spare cells
     - spare_* (section Spare cells)
     - 250
     - 180
     - 1,180
   * - placed logic cells
     -
     - 24,815
     - 19,909
     - 119,169
   * - fill and decap (physical only)
     - sg13g2_decap_8, sg13g2_decap_4, sg13g2_fill_2, sg13g2_fill_1
     - 30,135
     - 78,388
     - 198,928
   * - I/O pads
     - sg13g2_IOPad* (89 signal pads, and 22 supply pads from the export log)
     -
     - 111
     - 111
   * - bond pads, pad fillers and corners (physical only)
     - bondpad_70x70, sg13g2_Filler*, sg13g2_Corner (fillers and corners from the export log)
     -
     - 250
     - 250
   * - blocks
     - SRAMs, and the partitions in the top
     - 2
     - 5
     - 9 SRAMs

The chip column is four partitions and the top's own cells. The placed logic cells agree with the sign-off command's placed_cells figure at both levels (24,815 and 19,909). No cell was left unclassified. In the partition, 4,229 synthesized flops became scan flops and 57 other synthesized cells have a new master. In the top the counts are 3,017 and 8. The clock tree row of the partition holds 916 clkbuf and 40 delaybuf cells, and its fanout row 2,097 fanout cells, which include the buffer tree of scan_en since the two cannot be told apart by name.

The chip has 119,169 placed logic cells against the "about 79,000" of the first estimate. Synthesized logic is 93,013 of them, as the corrected planned sizes expect, so most of the difference comes from the corrected sizes and not from the flow. The rest, 26,156 cells, is mostly fanout and slew buffers (11,796), which repair_design adds for the kit's Liberty fanout limit of eight, the clock trees (4,432), tie cells (4,219), antenna diodes (2,672, of which 2,134 stand at the SRAM inputs) and spare cells (1,180). Tie cells were 21,601 in run signoff_full_1, one for each tied pin, because the floorplan's tie repair ignores its fanout limit; nearly all tie-high cells hold the asynchronous reset pin of a flop inactive, since every reset is synchronous. Since run beam_channel_budget_1 the flow merges the ties of each 40 um square into cells of at most eight loads once the loads are placed. The die does not depend on these counts, since its height follows from the synthesized netlists. They fill the partitions to 67.8% (section Regions).

Floorplan
---------

Die width
~~~~~~~~~

Board reuse fixes the pinout, and the south edge carries the four lanes and the output bus. Its pad row sets the die width. Every pad cell is 80 um wide and 180 um deep, and each I/O supply pad has a 10 um filler on each side.

============================================= ============ ===========
item                                          count        width (um)
============================================= ============ ===========
signal pads                                   58           4,640
I/O supply pads (IOVdd and IOVss)             12           960
fillers beside the supply pads                24           240
south pad row                                              5,840
corner cells, 180 um                          2            360
seal ring and bond pad, 140 um                2            280
die width                                                  6,480
============================================= ============ ===========

On every side the core edge lies 360 um inside the die edge (70 um of seal ring, a 70 um bond pad, the 180 um pad cell and 40 um for the core ring). The core is therefore 6,480 - 720 = 5,760 um wide, and the south pad row extends 40 um beyond it at each end.

South pad order
~~~~~~~~~~~~~~~

The south edge keeps the previous part's pad order, which the board fixes. Its 70 pads are listed below from west to east, each lane group with its own IOVdd and IOVss pair and the output group with two pairs. The pad order check holds the placed pad ring of the top level to this table, in CI on the placed database. The other edges are given in the integration notes, section Pinout.

===== ======== ================ =====================
order group    pad              cell
===== ======== ================ =====================
0     lane 0   IOVdd            sg13g2_IOPadIOVdd
1     lane 0   IOVss            sg13g2_IOPadIOVss
2     lane 0   lane0_data[0]    sg13g2_IOPadIn
3     lane 0   lane0_data[1]    sg13g2_IOPadIn
4     lane 0   lane0_data[2]    sg13g2_IOPadIn
5     lane 0   lane0_data[3]    sg13g2_IOPadIn
6     lane 0   lane0_clk        sg13g2_IOPadIn
7     lane 0   lane0_data[4]    sg13g2_IOPadIn
8     lane 0   lane0_data[5]    sg13g2_IOPadIn
9     lane 0   lane0_data[6]    sg13g2_IOPadIn
10    lane 0   lane0_data[7]    sg13g2_IOPadIn
11    lane 0   lane0_frame      sg13g2_IOPadIn
12    lane 1   IOVdd            sg13g2_IOPadIOVdd
13    lane 1   IOVss            sg13g2_IOPadIOVss
14    lane 1   lane1_data[0]    sg13g2_IOPadIn
15    lane 1   lane1_data[1]    sg13g2_IOPadIn
16    lane 1   lane1_data[2]    sg13g2_IOPadIn
17    lane 1   lane1_data[3]    sg13g2_IOPadIn
18    lane 1   lane1_clk        sg13g2_IOPadIn
19    lane 1   lane1_data[4]    sg13g2_IOPadIn
20    lane 1   lane1_data[5]    sg13g2_IOPadIn
21    lane 1   lane1_data[6]    sg13g2_IOPadIn
22    lane 1   lane1_data[7]    sg13g2_IOPadIn
23    lane 1   lane1_frame      sg13g2_IOPadIn
24    output   IOVdd            sg13g2_IOPadIOVdd
25    output   IOVss            sg13g2_IOPadIOVss
26    output   out_data[0]      sg13g2_IOPadOut30mA
27    output   out_data[1]      sg13g2_IOPadOut30mA
28    output   out_data[2]      sg13g2_IOPadOut30mA
29    output   out_data[3]      sg13g2_IOPadOut30mA
30    output   out_data[4]      sg13g2_IOPadOut30mA
31    output   out_data[5]      sg13g2_IOPadOut30mA
32    output   out_data[6]      sg13g2_IOPadOut30mA
33    output   out_data[7]      sg13g2_IOPadOut30mA
34    output   out_valid        sg13g2_IOPadOut30mA
35    output   out_clk          sg13g2_IOPadOut30mA
36    output   out_data[8]      sg13g2_IOPadOut30mA
37    output   out_data[9]      sg13g2_IOPadOut30mA
38    output   out_data[10]     sg13g2_IOPadOut30mA
39    output   out_data[11]     sg13g2_IOPadOut30mA
40    output   out_data[12]     sg13g2_IOPadOut30mA
41    output   out_data[13]     sg13g2_IOPadOut30mA
42    output   out_data[14]     sg13g2_IOPadOut30mA
43    output   out_data[15]     sg13g2_IOPadOut30mA
44    output   IOVss            sg13g2_IOPadIOVss
45    output   IOVdd            sg13g2_IOPadIOVdd
46    lane 2   lane2_data[0]    sg13g2_IOPadIn
47    lane 2   lane2_data[1]    sg13g2_IOPadIn
48    lane 2   lane2_data[2]    sg13g2_IOPadIn
49    lane 2   lane2_data[3]    sg13g2_IOPadIn
50    lane 2   lane2_clk        sg13g2_IOPadIn
51    lane 2   lane2_data[4]    sg13g2_IOPadIn
52    lane 2   lane2_data[5]    sg13g2_IOPadIn
53    lane 2   lane2_data[6]    sg13g2_IOPadIn
54    lane 2   lane2_data[7]    sg13g2_IOPadIn
55    lane 2   lane2_frame      sg13g2_IOPadIn
56    lane 2   IOVss            sg13g2_IOPadIOVss
57    lane 2   IOVdd            sg13g2_IOPadIOVdd
58    lane 3   lane3_data[0]    sg13g2_IOPadIn
59    lane 3   lane3_data[1]    sg13g2_IOPadIn
60    lane 3   lane3_data[2]    sg13g2_IOPadIn
61    lane 3   lane3_data[3]    sg13g2_IOPadIn
62    lane 3   lane3_clk        sg13g2_IOPadIn
63    lane 3   lane3_data[4]    sg13g2_IOPadIn
64    lane 3   lane3_data[5]    sg13g2_IOPadIn
65    lane 3   lane3_data[6]    sg13g2_IOPadIn
66    lane 3   lane3_data[7]    sg13g2_IOPadIn
67    lane 3   lane3_frame      sg13g2_IOPadIn
68    lane 3   IOVss            sg13g2_IOPadIOVss
69    lane 3   IOVdd            sg13g2_IOPadIOVdd
===== ======== ================ =====================

Die height
~~~~~~~~~~

The height follows from a starting utilization of 52%, defined as the standard-cell area of both levels plus the SRAM area, over the core area, on the netlist with scan flops before clock tree synthesis::

    core height = (cell area + SRAM area) / (0.52 x 5,760 um)
    die height  = core height + 722.88 um

The rows lie on the 3.78 um grid counted from the die edge, so the core's lower edge moves from 360 to 362.88 um (96 rows), which adds 2.88 um to the die height. The SRAM area is taken from the kit's datasheets.

================================= =============== ====== ================= ============== ===============
SRAM                              use             count  width x height    area each      area
                                                         (um)              (um²)          (um²)
================================= =============== ====== ================= ============== ===============
RM_IHPSG13_2P_512x16_c2_bm_bist   pulse buffer    4      402.61 x 219.77   88,482         353,926
RM_IHPSG13_1P_256x64_c2_bm_bist   template store  4      784.48 x 118.78   93,181         372,722
RM_IHPSG13_2P_512x32_c2_bm_bist   output FIFO     1      685.49 x 219.77   150,650        150,650
total                                             9                                       877,299
================================= =============== ====== ================= ============== ===============

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 12 11 11

   * - basis
     - cells
     - cell area (mm²)
     - SRAM area (mm²)
     - core area (mm²)
     - core height (um)
     - die height (um)
   * - first estimate
     - 79,000 at 19 um²
     - 1.501
     - 0.877
     - 4.574
     - 794
     - 1,517
   * - first synthesis
     - 4 x 18,980 + 12,121
     - 1.891
     - 0.877
     - 5.323
     - 924.1 (926.1 in whole rows)
     - 1,649
   * - RTL freeze
     - 4 x 19,525 + 14,927
     - 2.020
     - 0.877
     - 5.572
     - 967.3 (967.68 in whole rows)
     - 1,690.56

The die was about 6,480 x 1,517 um from the first estimate. The first synthesis, with scan flops counted at their scan cells' area, gave a core of 245 rows (926.1 um) and a die of 6,480 x 1,649 um. The partitions took the extra height and are 1,210 x 826.1 um. At RTL freeze the same count (flow/die_height.py on both levels' synthesized netlists, each flop at its scan twin's area, tie cells as synthesis leaves them, in the utilization check of run signoff_full_1) gives 427,106 um² for each partition and 311,560 um² for the top, 2,019,986 um² of cells in all. The core is then 256 rows (967.68 um) and the die 6,480 x 1,690.56 um, 10,954,829 um². The partitions keep their size, and the north strip takes the extra 41.58 um. The outline stays fixed after RTL freeze, so the utilization check derives the core from the frozen netlists' counts (flow/frozen/) and reports the netlists of the current RTL against that core. Revision 1, the clock gates and the link sender's eight-entry queue bring them to 52.31% of it.

Regions
~~~~~~~

The partitions stand side by side along the south edge, each near its own lane pads, with the top centre between lanes 1 and 2 above the output pads. The table gives the regions in core coordinates. The core is 5,760 x 967.68 um, and its lower left corner lies at (360, 362.88) um on the die. The partitions are 1,210 x 826.1 um, the height that the first synthesis gave them, and the north strip takes the rest of the core.

================================================================= ================ ==============
region                                                            x (um)           y (um)
================================================================= ================ ==============
south strip (top level: lane and output wiring, output registers) 0 to 5,760       0 to 40
u_channel0                                                        0 to 1,210       40 to 866.1
plain channel                                                     1,210 to 1,250   40 to 866.1
u_channel1                                                        1,250 to 2,460   40 to 866.1
top centre (merge, resolver, emitter, output FIFO, output port)   2,460 to 3,300   40 to 866.1
u_channel2                                                        3,300 to 4,510   40 to 866.1
plain channel                                                     4,510 to 4,550   40 to 866.1
u_channel3                                                        4,550 to 5,760   40 to 866.1
north strip (top level: clock trunk, links, ring, resets, scan)   0 to 5,760       866.1 to 967.68
================================================================= ================ ==============

The channel check measured 40.00 um between u_channel0 and u_channel1 and between u_channel2 and u_channel3 (run signoff_full_1), against the specification's 40 um. A placement blockage keeps the top's cells off each partition, so the top's logic stands in the strips, the plain channels and the top centre. The partitions route on Metal1 to Metal5, and the top on Metal2 to TopMetal2.

The final layouts of run signoff_full_4 fill the regions as follows. Utilization counts standard cells and macros over the core area, with the partitions counted as macros in the top.

=================== ================ ================ ==================== ============
level               core (um²)       cells (um²)      macros (um²)         utilization
=================== ================ ================ ==================== ============
beam_channel        988,643          488,315          181,662              67.8%
algenib             5,573,837        366,006          4,148,974            81.0%
=================== ================ ================ ==================== ============

Partition layout
~~~~~~~~~~~~~~~~

Data flows north through each partition. The lane pins lie on the south edge in pad order at the 80 um pad pitch, from x = 244.8 to 964.8 um, which leaves at most 245 um beside them on each side, too little for the 403 um pulse buffer. A 40 um band along the south edge therefore holds the capture registers. Each lane input's port buffer stands in the first row right above its pin and its two capture flops above that. The pulse buffer is centred above the band at (403.68, 41.58) um in orientation MX, with its pins facing north to the core logic, and its port A signals on rx_clk route round its side. The correlator and splitter fill the middle. The template store is centred at (212.64, 665.28) um in orientation R0, with its pins facing south, below a 40 um pin band along the north edge. The band is held at half density so that the pins and the core_clk entry reach the logic past the store. Rows are cut 10 um round each SRAM.

All other pins are on the north edge on Metal4. core_clk stands at the middle (x = 604.8 um), the link pins west of it and the resets, test controls and the core and lane scan pins east of it. The ring enters at the west end (ring_clk, ring_rst_n, ring_in_data, ring_in_frame, scan_in[2]) and leaves at the east end (ring_out_data, ring_out_frame, scan_out[2]), so the ring and its chain run from u_channel0 to u_channel3.

The lane pads and the partition's lane pins have the same pitch, so the ten wires of a lane in the south strip all run the same distance sideways. With the supply pads of lanes 0 and 1 at their west ends and those of lanes 2 and 3 at their east ends, that distance is about 45 um for lanes 0 and 3 and 295 um for lanes 1 and 2.

Top centre
~~~~~~~~~~

The output FIFO is centred in the top centre at its south end, at (2,537.28, 52.92) um in core coordinates, in orientation MX with its pins facing north. The merge, resolver and emitter lie above it. The 16 data registers, the valid register and the matched delay cell of out_clk stand in the south strip, each beside its own pad, so that the bus leaves the chip on equal short wires.

Clock trees
-----------

core_clk
~~~~~~~~

core_clk enters from its pad at the middle of the north edge (die x = 3,200 to 3,280 um). The partitions' core_clk pins sit at the middle of their north edges, at core x = 604.8, 1,854.8, 3,904.8 and 5,154.8 um. The top's clock stage builds an H-tree in the north strip from the pad to these four pins, which splits the pins into halves by position and places a buffer at each branch point (19 buffers, named clock_trunk). A tap at the pad (clock_top, an sg13g2_buf_16) feeds the tree of the top's own 2,760 registers and the output FIFO, which the tree builder makes with at most eight sinks a leaf. Delay cells in front of that tap (clock_balance) then bring the top's sinks to the partitions' latency, counted at the partitions' pins plus the internal latency of their timing views. Before them the partitions' sinks arrived at 3.63 to 4.13 ns at slow and the top's at 1.70 to 1.91 ns. Four delay cells left the midpoints of the two ranges 0.026 ns apart (stage log of the top's clock trees, run signoff_full_1).

Inside each partition the tree builder makes the trees of all three clocks from 17 clock roots, the outputs of the ten clock gates among them, with clusters of at most eight sinks within 60 um and buffers at most 200 um apart. It inserted 896 buffers and 44 delay buffers (run signoff_full_1; 916 and 40 in run signoff_full_4, whose core_clk tree also clocks the 50 spare flops). A net left with more than eight sinks is split into groups of eight behind a new buffer (8 clock_split buffers). The latency balancer had placed the SRAMs' clock pins at the registers' latest arrival, behind delay buffers, so the delay buffers nearest each SRAM clock pin are removed until its latency is no later than the registers' mean. Run beam_channel_eco_1 gives the reason, and the stage log of run signoff_full_1 shows four removed. The partition's stage report gives these figures at the clock tree stage, on placement parasitics:

=========== ====== ========================= =========================
clock       sinks  latency at slow (ns)      latency at fast (ns)
=========== ====== ========================= =========================
core_clk    3,902  1.430 to 1.829            0.658 to 0.896
rx_clk      135    0.893 to 1.042            0.395 to 0.455
ring_clk    195    0.804 to 0.901            0.395 to 0.452
=========== ====== ========================= =========================

The targets are measured flat, on both levels' netlists and extracted parasitics linked together, by the clock insertion check. It traced 18,369 register clock pins and the 9 SRAM clock pins in run signoff_full_1:

======================= ============================== ==============================
sinks                   insertion at slow (ns)         insertion at fast (ns)
======================= ============================== ==============================
top, 2,760 registers    3.756 to 3.987                 1.579 to 1.668
top, output FIFO        3.958                          1.656
u_channel0, registers   3.562 to 4.004                 1.489 to 1.668
u_channel0, SRAMs       3.809 to 3.835                 1.591 to 1.599
u_channel1, registers   3.563 to 4.004                 1.488 to 1.668
u_channel1, SRAMs       3.809 to 3.835                 1.591 to 1.599
u_channel2, registers   3.528 to 3.970                 1.476 to 1.656
u_channel2, SRAMs       3.775 to 3.801                 1.579 to 1.587
u_channel3, registers   3.519 to 3.961                 1.469 to 1.649
u_channel3, SRAMs       3.765 to 3.792                 1.572 to 1.580
======================= ============================== ==============================

The targets were measured again in run signoff_full_4, on 18,605 register clock pins, the spare flops among them, and the 9 SRAM clock pins:

================================================== ========= ================ ================
target, flat                                       limit     slow             fast
================================================== ========= ================ ================
insertion delay from the core_clk pad to any sink  5.9 ns    4.029 ns         1.686 ns
skew across all partitions and macros              0.7 ns    0.483 ns         0.214 ns
================================================== ========= ================ ================

Lane clocks
~~~~~~~~~~~

Each lane clock drives a small tree local to its capture registers in the partition's south band. Data and frame are valid for 2.5 ns on each side of every edge of the 20 ns clock, so each half period of 10 ns holds a valid window of 5 ns. The spread of data-to-clock delay, pad to capture flop, across a lane's nine inputs must be within 0.8 ns at both corners. The window at slow is shared as follows.

================================================================================ ==========
share of the 5.0 ns window                                                       ns
================================================================================ ==========
setup and hold uncertainty                                                       0.45
setup and hold of the capture flop                                               about 0.4
rise and fall difference of the input pad (about 0.6 ns), in either direction    about 1.2
spread across the nine inputs (limit)                                            0.8
left for the capture tree's insertion over the data wire, at slow and fast       about 2.1
================================================================================ ==========

The clock and data pads are the same cell, so their delays move together with the corner, and the 2.1 ns left covers the change of the common offset between slow and fast.

Two sg13g2_buf_16 beside the lane_clk pin split the lane clock. lane_capture_clock drives the 18 capture flops, the nine falling-edge flops through an inverter each beside them, and lane_write_clock drives port A of the pulse buffer and the rest of the lane logic (117 loads). The tree builder then completes both trees. The lane spread check measured the spread flat in run signoff_full_4:

========== ================= =================
lane       spread at slow    spread at fast
========== ================= =================
0          0.497 ns          0.201 ns
1          0.563 ns          0.232 ns
2          0.590 ns          0.239 ns
3          0.496 ns          0.201 ns
========== ================= =================

In every lane the worst case is a falling data edge against the falling clock edge.

Output bus
~~~~~~~~~~

The output registers stand beside their pads on a balanced tx_clk subtree with at most eight sinks on a leaf. All 18 output pads are sg13g2_IOPadOut30mA, which takes 4.1 ns rising and 3.9 ns falling into 10 pF at slow. A register's clock-to-output of about 0.45 ns delays data and valid but not the forwarded clock. The out_clk path therefore carries a delay cell matched to one clock-to-output. The skew of data and valid to out_clk at the pins must be within 1.0 ns at both corners.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - skew at slow with 5% OCV (ns)
     - without matched delay
     - with matched delay
   * - pads and clock-to-output, 1.05 x data path - 0.95 x clock path
     - 1.05 x 4.55 - 0.95 x 4.10 = 0.88
     - 1.05 x 4.55 - 0.95 x 4.55 = 0.46
   * - rise and fall difference of the output pad
     - 0.20
     - 0.20
   * - subtotal
     - 1.08
     - 0.66
   * - left for the tx_clk subtree and the wires to the pads, against 1.0 ns
     - none
     - 0.34

At fast the pads take about 1.8 ns rising and 1.5 ns falling, so OCV gives about 0.2 ns and the rise and fall difference about 0.37 ns. The host captures on the falling edge of out_clk, half a tx_clk period (8.695 ns) after launch, and the 1.0 ns limit leaves it about 3.7 ns beyond its 4 ns of setup and of hold.

tx_clk is defined at the output of the clock mux after the divider. The subtree of the 18 output sinks (16 data registers, the valid register and the delay cell) has 7 buffers (tx_output), and its latency at the clock tree stage was 5.889 to 5.914 ns at slow. The output skew check measured 0.809 ns at slow and 0.604 ns at fast in run signoff_full_1, both on out_data[0].

ring_clk
~~~~~~~~

ring_clk is asynchronous and slow, so its trees are built by the tree builder alone, 195 sinks in each partition and 206 in the top.

Power grid
----------

Each partition has Metal1 rails along its rows, joined directly to TopMetal1 straps 2.2 um wide at a 75.6 um pitch, which are its supply pins. The straps start 17.6 um from the edge, since at 13.6 um a VSS strap met the row cut beside the pulse buffer and left 32 vias missing (run beam_channel_place_1). Over each SRAM, Metal5 straps 2.0 um wide at a 10 um pitch cross the SRAM's Metal4 supply pins and rise to TopMetal1.

The top has a core ring on TopMetal1 and TopMetal2, 10 um wide and 5 um apart, in the 40 um between the pads and the core, fed by the core supply pads. The space is the least that the kit's rule TM2.bR allows beside a TopMetal2 line wider than 5 um over a run of more than 50 um, as the ring's two TopMetal2 sides are; make check-wide-space holds the top's GDS to that rule. TopMetal2 straps 10 um wide at a 60 um pitch cross the whole core and join the partitions' TopMetal1 pins. Metal1 rails and TopMetal1 straps (2.2 um at 75.6 um) serve the top's own rows in the strips, the channels and the top centre, and Metal5 straps (2.0 um at 10 um) cross the output FIFO. Core supply pads stand on the north, east and west edges, and the south edge carries only the I/O supplies of its pads.

The static IR drop of each rail is limited to 3% in total. Since the drops of the two levels add, the limit is shared as 1.0% inside a partition and 2.0% in the top. The sign-off command measured the drop in run signoff_full_4, with ideal supplies at the partition's 48 TopMetal1 pin shapes of each net and at the top's core supply pads.

============== ======== ============================ ============================
level          limit    VDD                          VSS
============== ======== ============================ ============================
beam_channel   1.0%     0.07% (0.84 mV)              0.06% (0.74 mV)
algenib        2.0%     1.57% (18.9 mV)              1.00% (12.0 mV)
============== ======== ============================ ============================

The worst VDD drop of the chip is therefore 1.57% + 0.07% = 1.64% against 3%. The pads' own current is left out, and IOVdd and IOVss are not analysed, since they feed no core cell.

Scan
----

Each partition has three chains, one for each of its clocks (core, lane and ring). The top has one core chain. The ring chains of the top and the four partitions share ring_clk and are joined into one. That makes ten chains on scan_in[9:0] and scan_out[9:0], assigned as in the interface specification, section Test mode. No chain ends on the first stage of a synchronizer. Every flop becomes a scan flop before placement, and the chains are stitched by location after global placement. The integration notes, section Scan, give the chain lengths.

Spare cells
-----------

Both levels carry spare cells, so that a small logic change after tape-out can be made in the metal layers alone. They stand in clusters of ten, each able to build a small change on its own:

================ ===== ==========================================================
cell             count typical use
================ ===== ==========================================================
sg13g2_inv_1     2     an inversion, or a delay stage
sg13g2_nand2_1   1     a two-input NAND
sg13g2_nor2_1    1     a two-input NOR
sg13g2_a21oi_1   1     an AND-OR-invert
sg13g2_mux2_1    1     a select, or any function of two inputs
sg13g2_xor2_1    1     a comparison or a parity bit
sg13g2_buf_2     1     a repeater on a rerouted net
sg13g2_dfrbpq_1  2     a register with the design's active-low asynchronous reset
================ ===== ==========================================================

The clusters are chosen after global placement, on a 20 um grid of the rows. Every grid point that holds logic must lie within 150 um of a cluster, so that a change at any register or gate finds all ten cells within about 150 um of wire. The choice sweeps from the west. The first point not yet covered takes, of the allowed sites within reach, one that also covers the points above it, and of those the one that covers most, so that clusters follow the middle of a strip. A cluster stands only where logic stands, and never in the partition's capture band (the south 50 um) or north pin band, in a macro halo, which has no rows, or within 20 um of the top's fixed output registers. Points in those bands may lie beyond 150 um.

The counts of run signoff_full_4, with the farthest logic cell from a cluster as ``make handoff`` measures it on the final database:

============= ======== ====== ====================== ======================================================
level         clusters spares share of placed cells  logic cells beyond 150 um of a cluster
============= ======== ====== ====================== ======================================================
beam_channel  25       250    1.0% of 24,815         24 of 23,942, all in the capture band under the pulse
                                                     buffer (farthest 241.7 um)
algenib       18       180    0.9% of 19,909         380 of 19,199 (farthest 1,863 um), nearly all placed
                                                     after the spares: 230 long-wire repeaters, mostly in
                                                     the north strip, the clock trunk, hold and rebuffer
                                                     cells, and the output registers' band
chip          118      1,180  1.0% of 119,169
============= ======== ====== ====================== ======================================================

At the top the rule covers only the logic of global placement. The repeaters that repair_design puts on the long wires of the strips, the clock trunk and later repairs stand where no logic stood then, so a change on those nets can find its nearest cluster up to about 1.9 mm away.

Every data input of a spare is tied low by a tie cell that serves at most eight loads within 40 um, as every tied pin of the design is, and every output is left open. The spares are dont_touch, so no repair resizes, buffers or removes them. The spare flops are plain flops with reset, not scan flops, so they are in no scan chain, and with D and RESET_B tied low they are held in reset. Their clock pins are on core_clk, and the tree builder balances them with their neighbours. A flop with its clock pin tied would be left out of the tree, but the sign-off command fails a register that no clock reaches in any mode (62 clock pins in a trial build), so the spare flops are clocked and are protected only once the tree is built.

A change that uses a spare flop in the core_clk domain connects its RESET_B to the domain's reset and its D to the new logic, and leaves its clock as it is. For another domain its CLK is moved to a leaf net of that domain's tree, at a clock buffer within reach whose fanout stays at eight or below, and hold and the skew of that domain must then be timed again. The new flop is outside the scan chains, so its faults are untested unless the change also stitches it into a chain. ``make handoff`` lists every spare with its cell, place and cluster (build/handoff/LEVEL/LEVEL_spares.txt), and reports the logic cell farthest from a cluster.

Antennas at the SRAM inputs
---------------------------

An SRAM input gate lies inside the macro, where no repair after routing can reach it, so every SRAM input gets an sg13g2_antennanp diode beside its pin before global routing, at both levels. Tied inputs are included, since the worst gate was one. Only the clock pins, on their built tree, and the tied delay pins get none. The diode's diffusion is 2.0 um², well above the 0.16 um² that either reading counts as a diode.

The kit's antenna rule credits any diffusion above 0.16 um² on the finished net for every metal layer, and then holds the ratio to 20,000. A stricter reading of the same deck (``make antenna-strict``, written from the kit's deck at run time) follows the wafer as it is built. A diffusion, a driver's output or a diode, protects a gate only from the metal that first joins it to the gate upward, and every cumulative ratio is held to 200. It reports every gate above 90% of that limit. A gate whose driver or tie cell is joined only through a higher metal therefore passes the kit's rule, even where its lower metal alone is over 200. That reading put the pulse buffer's tied B_BIST_DIN[0] at 204.4 in release 1.0, with 176.4 of it on 176 um of Metal3, since its tie cell 200 um away joined the pin only through Metal4 and Metal5.

The reading on the final GDS of release 1.0 and of run signoff_full_4:

===================================== ============================================ ========================================
input                                 release 1.0                                  release 1.1 build (signoff_full_4)
===================================== ============================================ ========================================
worst SRAM input, either level        204.4 (pulse buffer B_BIST_DIN[0])           below 180, none listed
worst gate in a partition             204.4 (the same SRAM input)                  200.3 (fanout5110/A, sg13g2_buf_1)
partition inputs above 180            8                                            5, all standard cells
worst gate of the top's own cells     194.4 (_15524_/B_N)                          187.5 (_15862_/B)
top's own inputs above 180            6                                            5, all standard cells
===================================== ============================================ ========================================

The standard-cell inputs above 180 are left as they are, since the kit's rule passes them and a later repair can still reach them.

Metal revision 1
----------------

Revision 1 adds two functions at the top level: the event sequence number in bits [12:8] of header word 0, and the read-only REVISION register, which reads 1. The interface specification, section Revisions, gives both as seen at the pins. Revision 1 was first made in the metal and via layers of release 1.1 and released as release 1.2, from commit e95668c, whose flow this section describes. Every cell kept its place and size, the partition was unchanged, and the change reconnected spare cells of the routed top database of release 1.1.

From release 1.3 the function of revision 1 stands in rtl/, and tb/, model/ and tests/cases/ are the revision 1 bench, model and cases, so the base itself carries it. The patch, the netlist change script, the revision's configuration and the rebuild of release 1.1 remain only at commit e95668c, from which release 1.2 is rebuilt. The tools that serve any later metal change on the new base stay in the flow (flow/metal_eco.mk): the release checksums and the check that stops an ECO on another base (make release-checksums, check-base, check-base-wrong), the route of the touched nets with every other net held (flow/algenib/eco_route.py), the GDS with only the changed metals filled again, and the mask comparison (check-masks, check-masks-wrong). make signoff and CI leave them out.

Function
~~~~~~~~

command_commit and count_event leave one register, so in the cycle in which a commit reaches the record emitter EVENTS still holds the count before that event. The record emitter loads header word 0 into commit_words on that commit, and commit_words[12:8], which carry header words 1 to 3 after each shift, take EVENTS[4:0] instead of zero. The read data register takes 1 in bit 0 on a request to REVISION.

REVISION stands at 0x0015 rather than 0x0014. The release netlist already decodes address bits [15:4] = 0x001, bits [3:2] = 01 and bits [1:0] = 01 as single nets below the fanout limit, left by the decodes of 0x0005, 0x0011 and the other registers. Address bits 0 and 1 themselves each drive eight loads, the fanout limit, so a decode of bits [1:0] = 00 for 0x0014 needs a spare buffer on each bit with one of its loads moved, besides one more gate in a second cluster, 7 cells against 4.

Every new term that feeds a register keeps that register's synchronous reset. The commit term is gated by the same reset as commit_words, and the REVISION term by the request and the reset, as ack_q is, so neither sets its register in a reset cycle or from the request address, which has no reset.

============================= ====================================================================================
register input                new logic, from existing nets of the release netlist
============================= ====================================================================================
commit_words[12:8] D          commit_load = nor2(~(command_valid & command_commit), ~core_rst_n), then for each bit
                              D = commit_load ? EVENTS[k] : D of revision 0, by a mux2, or by a21oi and an inverter
rdata_q[0] D                  nor2 of the decodes of bits [15:4] and [3:2], a mux2 with one input held low that
                              ANDs it with the decode of bits [1:0], then a21oi with the request out of reset and
                              the revision 0 D, and an inverter
============================= ====================================================================================

The equivalence check of the sign-off command compares the ECO netlist register by register with the synthesis of the patched RTL (eco/revision1.patch at commit e95668c).

ECO
~~~

For release 1.2 the RTL, bench, model and case changes stood as one patch, which make applied to a copy under build/algenib_rev1/src, so that make still built release 1.1. The ECO runs on the base only after the base's checksums match those of release 1.1 (eco/release_1_1.md5): the final database, DEF and GDS of both levels. The base rebuilds byte for byte only at its thread counts, 6 for the partition and 4 for the top.

flow/algenib/revision1_netlist.py finds each term that it needs by its function. It evaluates every net whose fan-in lies within the address, request, reset and commit registers over all their values, and taps the net of the wanted function that lies nearest to the spare, below the fanout limit. It takes the nearest free spares, frees their inputs from the tie nets, connects them, and moves the D pins of the six registers to the new outputs. flow/algenib/eco_route.py then routes only the touched nets. Every other net becomes fixed special wiring in a scratch copy of the database, the touched nets are routed on Metal2 to Metal5, with Metal1 for pin access, and their new wires are copied into the original database. Metal5 is among them because both nets that decode address bits [15:4] = 0x001 are routed on it, and a tapped net is routed again in full. A short trial route names the held nets beside which the router cannot finish, and the route proper takes those along, so that they can move aside. The tie nets of every cluster used are routed again with them, since a held tie wire beside a freed pin leaves no legal access. No placement, filler, resize or diode command runs. The counter bits lie 500 to 700 um from the clusters beside commit_words, and the detailed router can leave a long branch to a small gate on a layer that joins the driver only through a higher one. Jumpers are inserted on the global route, and a net that still fails the antenna check after detailed routing is routed again on its own with every other net held, first up to Metal4 and then up to Metal3, until each layer joins the gate and the driver at once. A final pass checks the whole change against the database before the route.

The GDS is streamed from the ECO's DEF with the top's recipe. Only the metal layers that differ from the base's stream are filled again, and every other fill layer, Activ and GatPoly included, is copied from the base's GDS, since their fill avoids every instance of the top, vias included. The mask comparison (make check-masks) compares the revision's GDS with the release's cell by cell and fails on any change of a base layer or of the partition cell.

Run revision1_eco_1 built the revision on the routed top of run signoff_full_5. It used 12 spares in four clusters and routed 48 nets again, 19,501 other wires unchanged. The revision's masks are Metal1 to Metal5 and Via1 to Via4, with every base layer and the partition cell equal to release 1.1's. signoff/algenib_rev1.toml, with the top's limits, freezes TopMetal1, TopMetal2, TopVia1 and TopVia2 against the release's database and bounds the cells added, removed, moved and resized to 0 and the nets rerouted to 48. It gave SIGNOFF PASS with setup +0.646 ns at slow and hold +0.035 ns at fast, against +0.646 ns and +0.036 ns in release 1.1. Run signoff_full_6 then rebuilt release 1.1 from a fresh clone to its checksums, applied the ECO again with the same result to the byte, and gave SIGNOFF PASS for beam_channel, algenib and algenib_rev1, which make release 1.2.

Power
-----

The specification's power target is the chip's core power while the lanes carry traffic: power_mw less pad_power_mw in the power window, at most 85% of release 1.2's 138.155 mW counted the same way, 117.43 mW. The window runs from 1,393,643.295 to 1,448,995.665 ns of the bench's workload, the interval in which all four lanes carry records (6,366 core_clk cycles), and serves both levels, the SRAM counts and the IR check. The pads drive the board's 10 pF and are reported beside the core. The partition carries its share, 85% of its 28.515 mW, 24.24 mW. The integration notes, section Power, give the figures and the SRAM energies.

Release 1.2 clocks almost every register on every core_clk edge: the top had no clock gate for its 2,760 registers and a partition ten for 4,229. In the window, 46.1 mW of the 138 mW of core power was clock trees and 45.7 mW registers that were clocked while holding (run power_1). Release 1.3 therefore gates the register banks that hold on most cycles of traffic, gives the clock trees lighter leaves, and leaves out the pulse buffer writes that no one reads. The release 1.3 candidate of run signoff_full_7 measured 84.77 mW of core power and 18.43 mW a partition in the window. Its clock trees fell from 9.46 to 5.07 mW in a partition and from 8.26 to 3.30 mW in the top, and the top's link receivers from 6.92 to 1.79 mW.

Clock gates
~~~~~~~~~~~

A register bank that holds its value on most cycles of traffic is clocked through clock_gate, the wrapper of sg13g2_slgcp_1, in the bank's own clock domain. A gate's enable is the bank's load condition or the bank's own synchronous reset, so that the bank takes its reset value in every reset cycle. A gate enabled by the load alone would keep a written WINDOW, or the count behind the event sequence number, through a core reset. test_mode holds every gate open while shifting. Inside most gated blocks the registers keep their own load conditions, so a gate that opens more often than its bank loads changes nothing. Where a gate opens only on the bank's loads, the block loads on every edge that it passes, which removes the bank's hold multiplexers: the FIFO write port, the top's read data, the divider's step and each word of a link receiver's area queue.

================= ================== ========================================================= ===== ========================================================
unit              gate               bank                                                      flops enable
================= ================== ========================================================= ===== ========================================================
top_registers     u_config_gate      MERGE_WAIT, WINDOW, OFFSET0 to OFFSET3                    72    write, or reset
top_registers     u_counter_gate     EVENTS, ABORTS, LATE, ABORT_DROPS                         128   a count, or reset
top_registers     u_rdata_gate       read data                                                 32    reg_req, or reset
record_emitter    u_header_gate      header fields of the open event, event base               133   command_valid, or reset
record_emitter    u_commit_gate      committed header, its index, base and end, commit pointer 161   a commit, write_header or commit_finish, or reset
record_emitter    u_write_gate       FIFO write address and data                               41    write_area or write_header, or reset
link_receiver x4  u_header_gate      head flags, time, amplitude and window end                98    a header beat, or reset
link_receiver x4  u_low_gate         low half of the area word                                 16    the first beat of an area word
link_receiver x4  g_word[k]          area queue word k, k = 0 to 5                             32    the second beat of an area word into word k
link_receiver x4  u_data_gate        area data register                                        32    drain, or one cycle more to return to zero, or reset
ring_node         u_frame_gate       in_shift and the held request (ring_clk)                  102   a frame bit shifted in, or a launch
ring_node         u_access_gate      request registers and read data                           81    a request in progress or a pending toggle
channel_registers u_counter_gate     the five counters                                         160   a counter step, or reset
channel_registers u_access_gate      store request registers and read data                     106   reg_req or store_wait
record_processor  u_stamp_gate       commit stamps                                             128   the commit pointer moved
window_loader     u_descriptor_gate  slot, commit count, class and time of both banks          124   start_load, or window words 0 to 3
doublet_splitter  u_stream_gate      current value, shift, flags and bank                      45    stream_valid
doublet_splitter  u_peak_gate        peak1 and peak2                                           84    found
doublet_splitter  u_fit_gate         separation, classes, times, ratio and fit counters        115   the six states that load them
doublet_splitter  u_sum_gate         accumulator and sum words                                 68    product_fit
doublet_splitter  u_result_gate      coarse result, both amplitudes and their flags            94    sum_ready or coarse_valid
serial_divider    u_step_gate        remainder, divisor, count, quotient                       57    start or running
link_sender       u_queue_gate       the eight queue entries                                   152   beat_valid
================= ================== ========================================================= ===== ========================================================

ring_node is both the top's ring head and each partition's ring node. Its request gate leaves core_rst_n out, because the pin arrives late in the partition's budget, and opens on a request in progress or a pending toggle, which covers the take and the reply. The partition's ten gates of release 1.2 stay (the window banks, the template word, the correlator lanes, the splitter's parameters, hand-over, coefficients and areas, and the template store's ring request and read data).

Some banks stay on their free clock. The coincidence resolver's event window would hold between pulses, but its enable comes from the one-cycle join-or-abort compare, and the top's clock tree stage read -1.584 ns at that gate. The time-order merge's copy of the chosen head loads whenever no pulse is in flight, about half of the cycles. The resolver's command registers follow the merge's pulse registers. The cycle counter and each link's age count on every cycle. The output port's registers on tx_clk mostly load. The derived stages of top_registers (202 flops) would hold between writes behind a gate open for four cycles after each write, but the equivalence check does not decide that gate, so it is not built. The partition's link output register and template low half are reset, and their reset is not seen at the chip pins, so a mutant that lost the reset term of a gate could not be caught. The splitter's multiplier pipeline and the correlator's stream value load on every cycle.

A separate gate for the committed header words, which would remove their hold path too, proved equal to revision 1 but failed the bench's reset_core run in the RTL simulation, where two gated clocks of one root exchange data on one edge. It was withdrawn.

The gate equivalence check (make check-gate-equiv, checks/formal/gate_equiv.py) proves each unit with a gate sequentially equivalent to its revision 1 RTL at commit c8c70a3, with the later mends of the units' function applied to that RTL (checks/formal/reference_mend.patch: the link sender's eight-entry queue, the splitter's eight credits and the merge's hold of a due head). Yosys reads both versions with their submodules, replaces clock_gate by the kit cell's function (a latch open while clk is low, holding enable or test_mode, and an and with clk) and cuts each SRAM, so that its inputs are compared and its outputs are one free input of both sides. clk2fflogic puts every clock, gated or free, on one global clock, and yosys-abc proves the miter with dprove, or pdr where dprove stops. test_mode is held at 0, since scan muxing is outside the check. The reset is a free input. Both sides start from equal but free register values, and a latch of a gate model from a free value. link_receiver also has its reset asserted up to the first rising edge of clk, because its data gate holds the zero that the reset writes and would hold any other start value, and its queue words are paired with the reference's by name (g_word[k].word with area_word[k]). A proof that does not finish within GATE_EQUIV_TIME (600 s) fails. make check-gate-equiv-wrong must fail on a copy of top_registers whose configuration gate leaves out the reset, on link_sender proved against revision 1 without the mend, and on a reference patch that does not apply. lane_receiver has no gate. Its write enable now leaves out words 52 to 63, which differs at the SRAM's pins by design, so only the bench shows that the chip's function is unchanged.

Pulse buffer writes
~~~~~~~~~~~~~~~~~~~

Port A of the pulse buffer writes words 0 to 51 of each record. The reserved words 52 to 62 and the CRC word are checked on the lane side and never read by the core side, which reads words 0 to 35 for the window and 36 to 51 for the areas. This removes 12 writes a record, about 0.22 mW a partition in the window. The template store is still read once for each of the four passes of a record, 32 reads where the class holds 8 words. Holding the class in 512 registers would save about 0.7 mW a partition but add about 34,000 um2 of cells to the fixed outline, so it is not done (run beam_channel_power_1).

Clock tree leaves
~~~~~~~~~~~~~~~~~

Leaves of both levels' trees are sg13g2_buf_4, since a leaf of at most eight sinks carries about 40 fF, which sg13g2_buf_4 drives with half the internal power of sg13g2_buf_8. Sinks that the tree builder hangs on a branch net beside the next level's buffers get a leaf buffer of their own (flow/clock_leaves.tcl), since they arrived one buffer early. The partition's clusters may span 100 um. The top lists every gate's output net to the tree builder beside its trunk and tap nets, since with a list of nets no tree is built behind a gate that is left out. Each of the top's gates leaves the tap's net before the tree is built and then goes onto the branch net of the register tree whose arrival, with the gate and its own subtree, meets the ungated registers, and the balance against the partitions compares registers, not gate pins. A clock net left past the fanout limit of 8 is split behind a new buffer at both levels. On release 1.2's placement the partition's clock power at the clock tree stage fell from 6.56 to 5.27 mW and its core_clk spread from 0.430 to 0.317 ns at slow (run clock_tree_1).

Sign-off
--------

The sign-off command is configured for each level in signoff/beam_channel.toml and signoff/algenib.toml. Each includes its locked limits, which hold the specification's periods, uncertainties, corners, interface budgets at the chip pins, IR drop share, routing layers and cells ceiling. The partition's port budgets are derived from the top-level paths, including the pad's rise and fall difference at both corners and the top's wires, and flat timing across the hierarchy confirms them.

============================================================================================ ===============================
target                                                                                       measured by
============================================================================================ ===============================
function, coverage, mutants, equivalence, clock-domain crossings                             sign-off command, each level
setup and hold in both modes, port budgets, slew, capacitance, fanout                        sign-off command, each level
placement, routing, antennas, power grid, static IR drop, DRC, LVS                           sign-off command, each level
lane spread within 0.8 ns, all four instances, both corners                                  lane spread check
output skew within 1.0 ns, both corners                                                      output skew check
core_clk insertion within 5.9 ns and skew within 0.7 ns                                      clock insertion check
timing across the hierarchy, both modes, both corners                                        flat timing check
plain channels within 40 um                                                                  channel check
starting utilization of 52%                                                                  utilization check
keep-outs, pin sides, macro orientation, routing layers, chains                              floorplan check
south pad order                                                                              pad order check
shift through every chain                                                                    scan shift simulation
no unknown control output after reset                                                        four-state simulation
every unit with a clock gate equivalent to its revision 1 RTL                                gate equivalence check
spare cells tied, protected and within reach of the logic                                    spare lists of make handoff
every routed driver annotated in the hand-off parasitics                                     parasitics read-back
no SRAM input above 90% of the ratio under the stricter antenna reading                      make antenna-strict
============================================================================================ ===============================

The integration notes, section Sign-off status, say what run signoff_full_6 signed off for release 1.2 (release 1.1 and its metal revision 1) and what is open.
