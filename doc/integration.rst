Algenib-EVB integration notes
=============================

Algenib-EVB is the whole die and replaces the previous part on the same board with the same pinout. The die is about 6,480 x 1,517 um. Its width is fixed by the south pad row and its height by the first synthesis, and the outline is fixed at RTL freeze (the specification, section Floorplan). Every pin passes through an IHP SG13G2 pad cell of 80 x 180 um, with a 180 um corner cell at each corner.

Pinout
------

South edge
~~~~~~~~~~

The south edge carries the four lanes and the output bus in the order of the previous part, with the I/O supplies of these pads. Each I/O supply pad has a 10 um filler on each side. The groups are listed from west to east, with x measured from the die's west edge.

========== ============================================ ====================== ===============
group      pads                                         x (um)                 width (um)
========== ============================================ ====================== ===============
lane 0     10 signal pads, IOVdd, IOVss                 320 to 1,320           1,000
lane 1     10 signal pads, IOVdd, IOVss                 1,320 to 2,320         1,000
output     18 signal pads, two IOVdd, two IOVss         2,320 to 4,160         1,840
lane 2     10 signal pads, IOVdd, IOVss                 4,160 to 5,160         1,000
lane 3     10 signal pads, IOVdd, IOVss                 5,160 to 6,160         1,000
========== ============================================ ====================== ===============

The ten signal pads of every lane group stand in the same order at the 80 um pitch of the partition's lane pins, with the clock pad in the middle, so the four partitions keep one orientation. Lanes 0 and 1 have IOVdd and IOVss west of their signal pads, and lanes 2 and 3 have IOVss and IOVdd east of them, so the supply pads mirror about the centre of the edge.

======== ====================== ===========================
position pad (k = 0 to 3)       cell
======== ====================== ===========================
0        lanek_data[0]          sg13g2_IOPadIn
1        lanek_data[1]          sg13g2_IOPadIn
2        lanek_data[2]          sg13g2_IOPadIn
3        lanek_data[3]          sg13g2_IOPadIn
4        lanek_clk              sg13g2_IOPadIn
5        lanek_data[4]          sg13g2_IOPadIn
6        lanek_data[5]          sg13g2_IOPadIn
7        lanek_data[6]          sg13g2_IOPadIn
8        lanek_data[7]          sg13g2_IOPadIn
9        lanek_frame            sg13g2_IOPadIn
======== ====================== ===========================

The output group places out_clk in the middle of the bus, so that no data pad is more than nine pitches (720 um) from it.

========= ====================== ===========================
position  pad                    cell
========= ====================== ===========================
0         IOVdd                  sg13g2_IOPadIOVdd
1         IOVss                  sg13g2_IOPadIOVss
2 to 9    out_data[0] to [7]     sg13g2_IOPadOut30mA
10        out_valid              sg13g2_IOPadOut30mA
11        out_clk                sg13g2_IOPadOut30mA
12 to 19  out_data[8] to [15]    sg13g2_IOPadOut30mA
20        IOVss                  sg13g2_IOPadIOVss
21        IOVdd                  sg13g2_IOPadIOVdd
========= ====================== ===========================

North edge
~~~~~~~~~~

The north edge carries core_clk at its centre, the resets, the register ring, the test controls and the scan chains, with two pairs of core supply pads and one pair of I/O supply pads. The pads stand in runs of adjacent pads, each starting at the x given (from the die's west edge), so that each channel's scan pads lie above that channel and the ring returns above u_channel3. A supply pad has a 10 um filler on each side, as on the south edge.

======= =================================================================================== ======================
x (um)  pads, west to east                                                                  near
======= =================================================================================== ======================
900     scan_in[0], scan_out[0], scan_in[4], scan_out[4]                                    u_channel0
1,520   Vdd, Vss
2,150   scan_in[1], scan_out[1], scan_in[5], scan_out[5]                                    u_channel1
2,600   ring_in_data, ring_in_frame, ring_rst_n, ring_clk, scan_in[9], IOVdd, IOVss         top centre
3,200   core_clk, core_rst_n, lane_rst_n, test_mode, scan_en, scan_in[8], scan_out[8]       top centre
4,200   scan_in[2], scan_out[2], scan_in[6], scan_out[6]                                    u_channel2
4,830   Vdd, Vss
5,450   scan_in[3], scan_out[3], scan_in[7], scan_out[7]                                    u_channel3
5,880   ring_out_data, ring_out_frame, scan_out[9]                                          u_channel3
======= =================================================================================== ======================

core_clk spans x = 3,200 to 3,280 um, centred on the die, and the runs at 2,600 and 3,200 um join into one. Inputs are sg13g2_IOPadIn, and ring_out_data, ring_out_frame and scan_out[9:0] are sg13g2_IOPadOut16mA.

East and west edges
~~~~~~~~~~~~~~~~~~~

The east and west edges each carry one Vdd and one Vss core supply pad, centred on the edge with Vdd to the south, and no signal pads.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 38 36 12

   * - supply
     - use
     - pads
     - voltage
   * - Vdd, Vss
     - core logic, SRAMs and the core side of the pads
     - four on the north edge, two on the east, two on the west
     - 1.2 V
   * - IOVdd, IOVss
     - pad drivers and receivers
     - twelve on the south edge, two on the north
     - 3.3 V

Timing is signed off at 1.08 V core and 3.0 V I/O (slow, 125 C) and at 1.32 V core and 3.6 V I/O (fast, -40 C).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - pin
     - dir
     - frequency
     - relation
   * - core_clk
     - in
     - 115 MHz
     - the instrument's time base, which the front-ends share
   * - lane0_clk to lane3_clk
     - in
     - 50 MHz
     - forwarded by each front-end, asynchronous to core_clk and to each other
   * - ring_clk
     - in
     - 10 MHz
     - asynchronous to all other clocks
   * - out_clk
     - out
     - 57.5 MHz
     - core_clk divided by two, forwarded with the output bus

Since timestamps count the same time base as core_clk, one tick of a timestamp, a delay offset or the coincidence window is one core_clk cycle. out_clk runs whenever core_clk runs, except while its divider is held in reset during a core reset.

Board timing
------------

=================== ===================================================================================================
interface           requirement at the pins
=================== ===================================================================================================
lanes               lanek_data and lanek_frame valid from 2.5 ns before to 2.5 ns after every edge of lanek_clk
output bus          out_data and out_valid launched with the rising edge of out_clk, within 1.0 ns of it. The host
                    captures on the falling edge of out_clk with 4 ns of setup and 4 ns of hold.
register ring       input delay and output delay of 40 ns against ring_clk
loads               10 pF on every output
=================== ===================================================================================================

Modes
-----

========== ========== ======== =============================================================================
mode       test_mode  scan_en  clocks
========== ========== ======== =============================================================================
func       0          0        as in the clock table
shift      1          1        core_clk, lane0_clk to lane3_clk and ring_clk at 50 ns, out_clk following core_clk
========== ========== ======== =============================================================================

In shift the ten scan chains run from scan_in[9:0] to scan_out[9:0] as listed in the interface specification, section Test mode. On the board, test_mode and scan_en are tied to 0. In func mode scan_out[9:0] carry the chains' last flops and are not to be sampled: the func mode's constraints give the core_clk chains' outputs (scan_out[0] to scan_out[3] and scan_out[8]) two core_clk periods from the clock edge to the pin.

The chains' lengths, from the scan shift simulation of the routed chip (check-scan-shift):

=============================== ================ ======= ====================================================
chain                           clock            flops   shifts for the first bit out
=============================== ================ ======= ====================================================
0 to 3, each channel's core     core_clk         3,900   3,900
4 to 7, each channel's lane     lane0_clk to     134     133 with scan_in changed 10 ns after the rising edge,
                                lane3_clk                134 with it changed after the falling edge; 9 flops
                                                         capture on the falling edge and lead the chain
8, the top's core               core_clk         2,815   2,815
9, ring, top then u_channel0-3  ring_clk         982     982 (202 in the top, 195 in each channel)
=============================== ================ ======= ====================================================

A tester that drives scan_in on the shift mode's timing, 10 ns after the rising edge, therefore shifts the lane chains 133 times.

Delay offsets
-------------

The supported spread of the beams' delay offsets (OFFSET0 to OFFSET3) is 700 ticks (6.1 us) at the full lane rate of one record every 1.28 us, and a larger value written to an offset register is stored as 700. The pulse buffers absorb a spread of about 5.4/r, where r is the record rate of the earliest beam, so the margin grows at lower rates. MERGE_WAIT and WINDOW are chosen by the rules of the interface specification, sections Time-order merge and Coincidence resolver, and the specification, section Delay offsets and merge timing, derives the budget. Offsets are changed while the lanes are idle.

Start-up and resets
-------------------

The three reset pins are active low, and each one clears its own domain. The interface specification, section Resets, gives the effect and the minimum length of each. At power-up the board:

1. starts core_clk, ring_clk and the four lane clocks,
2. holds core_rst_n, lane_rst_n and ring_rst_n low for at least their minimum lengths, with every clock running,
3. releases them in any order,
4. loads the templates and fit coefficients of every class in use and writes WINDOW, OFFSET0 to OFFSET3 and MERGE_WAIT over the ring,
5. then lets the front-ends send records.

The template store is not cleared by any reset, so its contents are unknown after power-up and survive later resets. A core reset returns the top registers to their reset values, so they must be written again after it. A ring node returns a frame with accept 0 while its core side is in reset or busy, and the host then sends the frame again. A lane reset takes effect only while the lane clock runs, so a front-end whose clock starts late needs a lane reset after its clock has started.
