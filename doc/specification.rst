Algenib-EVB specification
=========================

Algenib-EVB builds cell events for a four-laser spectral flow cytometer. The detector front-end of each laser sends pulse records over its own source-synchronous lane. The chip checks every record, correlates its summed waveform with a stored pulse template, splits doublets into two pulses, and merges the pulses of the four beams in time order into events, which leave on a 16-bit bus to the host bridge. The die is built in IHP SG13G2 with a full pad ring, and the core clock runs at 115 MHz (8.695 ns). Formats, arithmetic, registers and reset behaviour at the ports are given in the interface specification.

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
     - 17,000
     - RM_IHPSG13_2P_512x16_c2_bm_bist (pulse buffer), RM_IHPSG13_1P_256x64_c2_bm_bist (template store)
   * - algenib
     - pads, clock and reset generation, four link receivers, time-order merge, coincidence resolver, record emitter, output FIFO, output port, ring head and counters
     - 11,000
     - RM_IHPSG13_2P_512x32_c2_bm_bist (output FIFO)

The chip has 79,000 planned cells and nine SRAMs. Every SRAM, clock gate and synchronizer is instantiated through a wrapper module.

The only parameter of beam_channel is MAC_LANES, the number of multiply-accumulate lanes in the correlator. It takes 4 or 8, the values that divide the 16 shifts evenly, and is set to the value whose first synthesis comes nearest 17,000 cells. MAC_LANES is 4. The first synthesis of beam_channel gave 19,457 cells with four lanes and 26,858 with eight, so four lanes come nearest 17,000.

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

A channel therefore sustains one record every 144 core cycles. Beat 4 of each pulse carries the commit count, which the merge needs for its timeout, so a pulse is 21 beats rather than 20.

The sustained workload drives all four lanes back to back with singlets in four-beam coincidence, with the delay offsets at the largest supported spread and every clock at its nominal period. Its activity gives the power figures. At the nominal lane rate no backlog builds, so the throughput figure cycles_per_record, the mean number of core cycles per record seen at the pins while the channels hold a backlog, is taken after a backlog has been built, by a burst that the output cannot carry or by lanes that run faster than nominal. The figure must be 144 or less. Under overload, such as doublets at the full rate or pulses that never coincide, the output FIFO fills, the links stall and the pulse buffers fill. Records are then dropped and counted, and no data is corrupted.

Delay offsets and merge timing
------------------------------

The lasers cross the sample stream at different points, so the pulses of one particle carry timestamps that differ by the beam delays. The merge subtracts each beam's offset (OFFSET0 to OFFSET3, in ticks, where one tick is one core cycle). The pulses of the beam with the smallest offset reach the merge first and wait there for the others, and only the pulse buffers upstream can hold records meanwhile.

A slot is busy for about 2.6 record times without any wait (write, correlation, split and link), which leaves about 5.4 of the eight slots to cover the wait. At a mean rate of r records per core cycle on a lane, the buffers therefore absorb an offset spread of about 5.4/r core cycles. At the full lane rate (r = 1/147.2) this is about 795 cycles. The supported spread is 700 ticks (6.1 us), and the offset registers store any larger value as 700. The remaining 95 cycles or so cover the differences in commit time described below. At lower rates the margin grows.

A head is released when all four links hold a head, or when its age since commit has reached its beam's timeout and no pulse that could be earlier is still on its way. A pulse is on its way while its channel holds it committed but not yet sent, which link_pending shows, or while its header is partly received, and a timeout release waits for both. Before commit a pulse is not visible to the top. MERGE_WAIT must therefore exceed the largest offset spread plus the largest difference between the commit times of one particle's pulses beyond that spread. That difference contains the latency differences of the front-ends, the commit crossing, and the position of the pulse in its record, which adds up to 60 ticks because a pulse's time is its record's timestamp plus four ticks for each shift of its peak.

Each beam's timeout is MERGE_WAIT less that beam's offset above the smallest offset, or 0 if that is negative. The heads of one particle's pulses then time out at about the same cycle on every beam. With one beam dark, the earliest beam's pulses wait MERGE_WAIT once, and not the spread a second time behind each later beam. The resolver uses MERGE_WAIT as its idle time. An open event is committed, and an aborting resolver returns to idle, when no pulse has been released for MERGE_WAIT cycles.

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

The die was about 6,480 x 1,517 um from the first estimate. The first synthesis, with scan flops counted at their scan cells' area, gave a core of 245 rows (926.1 um) and a die of 6,480 x 1,649 um; the partitions took the extra height and are 1,210 x 826.1 um. At RTL freeze the same count (flow/die_height.py on both levels' synthesized netlists, each flop at its scan twin's area, tie cells as synthesis leaves them) gives 427,106 um² for each partition and 311,560 um² for the top, 2,019,986 um² of cells in all. The core is then 256 rows (967.68 um) and the die 6,480 x 1,690.56 um, 10,954,829 um². The partitions keep their size, and the north strip takes the extra 41.58 um.

Regions
~~~~~~~

The partitions stand side by side along the south edge, each near its own lane pads, with the top centre between lanes 1 and 2 above the output pads. The coordinates below are core coordinates for the first estimate. With the first synthesis the partitions and the top centre ended at y = 866.1 and the north strip lay from 866.1 to 926.1. From RTL freeze the north strip lies from 866.1 to 967.68.

================================================================= ================ ==============
region                                                            x (um)           y (um)
================================================================= ================ ==============
south strip (top level: lane and output wiring, output registers) 0 to 5,760       0 to 40
u_channel0                                                        0 to 1,210       40 to 734
plain channel                                                     1,210 to 1,250   40 to 734
u_channel1                                                        1,250 to 2,460   40 to 734
top centre (merge, resolver, emitter, output FIFO, output port)   2,460 to 3,300   40 to 734
u_channel2                                                        3,300 to 4,510   40 to 734
plain channel                                                     4,510 to 4,550   40 to 734
u_channel3                                                        4,550 to 5,760   40 to 734
north strip (top level: clock trunk, links, ring, resets, scan)   0 to 5,760       734 to 794
================================================================= ================ ==============

================================ ================= =========== ================================================ ===========
area                             size (um)         area (mm²)  contents (mm²)                                   utilization
================================ ================= =========== ================================================ ===========
beam_channel, each of four       1,210 x 694       0.840       17,000 cells (0.323) and two SRAMs (0.182)       60%
top, all but the partitions                        1.214       11,000 cells (0.209) and the output FIFO (0.151) 30%
core                             5,760 x 794       4.573       2.378                                            52%
================================ ================= =========== ================================================ ===========

The top's area is the top centre (0.583 mm²), the south strip (0.230 mm²), the north strip (0.346 mm²) and the two plain channels (0.056 mm²). Plain channels between partitions are at most 40 um wide. Top signals never cross a partition. They run in the strips, the plain channels and the top centre.

Partition layout
~~~~~~~~~~~~~~~~

Data flows north through each partition. The lane pins lie on the south edge in pad order at the 80 um pad pitch, centred on the edge, which leaves at most 245 um beside them on each side, too little for the 403 um pulse buffer. A 40 um band along the south edge therefore holds the capture registers next to the lane pins, and the pulse buffer sits above it in orientation MX with its pins facing north to the core logic. Its port A signals on rx_clk route round its side.  The correlator and splitter fill the middle. The template store lies below a 40 um pin band along the north edge, in orientation R0 with its pins facing south, so that no north pin and no part of the core_clk entry lies over a macro. All other pins, including core_clk at the middle of the north edge, are in that band.

The lane pads and the partition's lane pins have the same pitch, so the ten wires of a lane in the south strip all run the same distance sideways. With the supply pads of lanes 0 and 1 at their west ends and those of lanes 2 and 3 at their east ends, that distance is about 45 um for lanes 0 and 3 and 295 um for lanes 1 and 2.

In the top centre the output FIFO sits at the south with its pins facing north, and the merge, resolver and emitter lie above it. The output registers stand in the south strip beside their own pads.

The partitions route on Metal1 to Metal5. The top uses every layer.

Clock trees
-----------

core_clk
~~~~~~~~

core_clk enters from its pad at the north centre of the core (x about 2,880 um). The partitions' core_clk pins sit at the middle of their north edges, at x = 605, 1,855, 3,905 and 5,155 um. An H-tree in the north strip runs a trunk of 1,650 um each way to x = 1,230 and 4,530 um and then branches of 625 um to the four pins, so every pin is 2,275 um from the pad, the direct distance to the outer partitions. The top's own registers and the output FIFO are balanced to the partitions' sinks.

======================================================= =========
target, measured flat at both corners                   limit
======================================================= =========
insertion delay from the core_clk pad to any sink       5.9 ns
skew across all partitions and macros                   0.7 ns
======================================================= =========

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

Power
-----

Each partition has Metal1 rails, Metal5 straps over its SRAMs and TopMetal1 straps, which are its supply pins. The top has a core ring on TopMetal1 and TopMetal2, TopMetal2 straps across the whole core that join the partitions' TopMetal1 pins, and TopMetal1 straps in the top centre and the strips. Core supply pads stand on the north, east and west edges, and the south edge carries only the I/O supplies of its pads.

The static IR drop of each rail is limited to 3% in total. Since the drops of the two levels add, the limit is shared as 1.0% inside a partition and 2.0% in the top.

Scan
----

Each partition has three chains, one for each of its clocks (core, lane and ring). The top has one core chain. The ring chains of the top and the four partitions share ring_clk and are joined into one. That makes ten chains on scan_in[9:0] and scan_out[9:0], assigned as in the interface specification, section Test mode. No chain ends on the first stage of a synchronizer.

Sign-off
--------

The sign-off command is configured for each level in signoff/beam_channel.toml and signoff/algenib.toml. Each includes its locked limits, which hold the specification's periods, uncertainties, corners, interface budgets at the chip pins, IR drop share, routing layers and planned size. The partition's port budgets are derived from the top-level paths, including the pad's rise and fall difference at both corners and the top's wires, and flat timing across the hierarchy confirms them.

============================================================================================ ===============================
target                                                                                       measured by
============================================================================================ ===============================
function, coverage, mutants, equivalence, clock-domain crossings                             sign-off command, each level
setup and hold in both modes, port budgets, slew, capacitance, fanout                        sign-off command, each level
placement, routing, antennas, power grid, static IR drop, DRC, LVS                           sign-off command, each level
lane spread within 0.8 ns, all four instances, both corners                                  lane spread script
output skew within 1.0 ns, both corners                                                      output skew script
core_clk insertion within 5.9 ns and skew within 0.7 ns                                      clock insertion and skew script
timing across the hierarchy, both modes, both corners                                        flat timing script
utilization, channel width, keep-outs, pin sides, macro orientation, routing layers, chains  floorplan check
shift through every chain                                                                    scan shift simulation
no unknown control output after reset                                                        four-state simulation
============================================================================================ ===============================
