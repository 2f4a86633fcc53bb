Algenib-EVB integration notes
=============================

Algenib-EVB is the whole die and replaces the previous part on the same board with the same pinout. The die is 6,480 x 1,690.56 um. Its width is set by the south pad row and its height by 52% starting utilization on the frozen netlists, as the specification derives in its section Floorplan. Every pin passes through an IHP SG13G2 pad cell of 80 x 180 um, with a 70 um bond pad outside it and a 180 um corner cell at each corner. The figures below come from run signoff_full_4 (make signoff from a fresh clone of commit 6019331) unless another run is named.

Pinout
------

The south edge carries the four lanes and the output bus in the previous part's order: lane 0, lane 1, output, lane 2, lane 3. Each lane group has its own IOVdd and IOVss pair and the output group has two pairs. Every supply pad has a 10 um filler on each side, so the row of 58 signal pads and 12 supply pads fills the edge from corner to corner.

========== ============================================ ====================== ===============
group      pads                                         x (um)                 width (um)
========== ============================================ ====================== ===============
lane 0     IOVdd, IOVss, 10 signal pads                 320 to 1,320           1,000
lane 1     IOVdd, IOVss, 10 signal pads                 1,320 to 2,320         1,000
output     IOVdd, IOVss, 18 signal pads, IOVss, IOVdd   2,320 to 4,160         1,840
lane 2     10 signal pads, IOVss, IOVdd                 4,160 to 5,160         1,000
lane 3     10 signal pads, IOVss, IOVdd                 5,160 to 6,160         1,000
========== ============================================ ====================== ===============

The ten signal pads of every lane stand in one order (lanek_data[0] to [3], lanek_clk, lanek_data[4] to [7], lanek_frame) at the 80 um pitch of the partition's lane pins, so the four partitions keep one orientation. The supply pads of lanes 0 and 1 stand west of their signal pads and those of lanes 2 and 3 east of them, mirrored about the centre of the edge. The output group places out_clk in the middle of the bus, between out_valid and out_data[8], so that no data pad is more than nine pitches (720 um) from it.

The north edge carries core_clk at the centre of the die (x = 3,200 to 3,280 um), the resets, the register ring, the test controls and the scan chains, with two pairs of core supply pads and one pair of I/O supply pads. Each channel's scan pads lie above that channel. The ring enters beside core_clk and returns above u_channel3. The east and west edges each carry one Vdd and one Vss core supply pad, centred on the edge with Vdd to the south, and no signal pads.

Every pad cell of the die, with its position, cell and signal, is listed below.

.. include:: pad_table.rst

Pad cells and board loads
-------------------------

=========================================== ====================== ==========================================
pins                                        pad cell               board condition in timing
=========================================== ====================== ==========================================
every input                                 sg13g2_IOPadIn         driven as by an sg13g2_buf_4
out_clk, out_valid, out_data[15:0]          sg13g2_IOPadOut30mA    10 pF
ring_out_data, ring_out_frame, scan_out     sg13g2_IOPadOut16mA    10 pF
=========================================== ====================== ==========================================

The board's 10 pF lies beyond the output pads' Liberty limits of 2.1 to 2.6 pF and 1.2 ns of slew, but within their delay tables, so the pads are timed into it from the tables. The sign-off command's electrical check passes on this basis.

Supplies and corners
--------------------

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

================== ========= ======== ======== ============================================
corner             core      I/O      temp.    used for
================== ========= ======== ======== ============================================
slow_1p08V_125C    1.08 V    3.0 V    125 C    setup and hold, both modes
typ_1p20V_25C      1.20 V    3.3 V    25 C     power, clock slew, setup and hold
fast_1p32V_m40C    1.32 V    3.6 V    -40 C    setup and hold, both modes
================== ========= ======== ======== ============================================

Every corner is timed with 5% on-chip variation (derates of 0.95 early and 1.05 late) on extracted parasitics. The extraction rules are nominal, so the slow and fast corners take its capacitance times 1.12 and 0.88.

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

Since timestamps count the same time base as core_clk, one tick of a timestamp, a delay offset or the coincidence window is one core_clk cycle. out_clk runs whenever core_clk runs, except while its divider is held in reset during a core reset. The clocks' SDC names, uncertainties and internal sources are given in the specification, section Clocks and modes.

Resets
------

The three reset pins are active low, and each one clears its own domain. Each is asynchronous at its pin and is synchronized inside, so the board needs no relation between a reset edge and any clock. Every clock of the domain must run while its reset is low. The interface specification, section Resets, gives the effect of each reset and derives its minimum length.

=========== ================================================= ================ ======================================
reset       domain                                            minimum length   that is
=========== ================================================= ================ ======================================
core_rst_n  core_clk and tx_clk of the top and all channels   1.0 us           115 core_clk cycles, 10 ring_clk cycles
lane_rst_n  lane side of every channel                        1.0 us           50 lane clock cycles
ring_rst_n  ring nodes and the ring side of each crossing     2.0 us           20 ring_clk cycles
=========== ================================================= ================ ======================================

The resets can be released in any order, and each can be applied alone at any time. At power-up the board:

1. starts core_clk, ring_clk and the four lane clocks,
2. holds core_rst_n, lane_rst_n and ring_rst_n low for at least their minimum lengths, with every clock running,
3. releases them in any order,
4. loads the templates and fit coefficients of every class in use and writes WINDOW, OFFSET0 to OFFSET3 and MERGE_WAIT over the ring,
5. then lets the front-ends send records.

The template store is not cleared by any reset, so its contents are unknown after power-up and survive later resets. A core reset returns the top registers to their reset values, so they must be written again after it. A ring node returns a frame with accept 0 while its core side is in reset or busy, and the host then sends the frame again. A lane reset takes effect only while the lane clock runs, so a front-end whose clock starts late needs a lane reset after its clock has started. In the shift mode the reset synchronizers are bypassed, and the resets are timed like the scan inputs (section Timing at the pins).

Delay offsets
-------------

The supported spread of the beams' delay offsets (OFFSET0 to OFFSET3) is 700 ticks (6.1 us) at the full lane rate of one record every 1.28 us, and a larger value written to an offset register is stored as 700. The pulse buffers absorb a spread of about 5.4/r, where r is the record rate of the earliest beam, so the margin grows at lower rates. MERGE_WAIT and WINDOW are chosen by the rules of the interface specification, sections Time-order merge and Coincidence resolver, and the specification, section Delay offsets and merge timing, derives the budget. Offsets are changed while the lanes are idle.

Timing at the pins
------------------

The budgets at the pins are the specification's and stand in the constraints of each mode. In the func mode test_mode and scan_en are 0. In the shift mode both are 1, every clock pin runs at 50 ns, the tx_clk registers take core_clk through the clock mux and out_clk follows core_clk.

=============================== ============ ========== ===================================================================
pins                            mode         clock      budget at the pins
=============================== ============ ========== ===================================================================
lanek_data, lanek_frame         both         lanek_clk  valid from 2.5 ns before to 2.5 ns after every edge
out_data, out_valid             both         out_clk    the host captures on the falling edge with 4 ns setup and 4 ns hold
ring_in_data, ring_in_frame     func         ring_clk   input delay 0 to 40 ns
ring_out_data, ring_out_frame   func         ring_clk   output delay 0 to 40 ns
ring ports                      shift        ring_clk   input and output delay 0 to 10 ns
scan_in, scan_out               func         chain's    no outside delay, the pad into 10 pF within one period of the
                                                        chain's clock, two periods for scan_out[0] to [3] and [8]
scan_in, scan_out               shift        chain's    scan_in driven 0 to 10 ns after the edge, scan_out sampled 10 ns
                                                        before the next one
core_rst_n, lane_rst_n,         shift        domain's   changed 10 ns after the clock edge and no sooner
ring_rst_n
core_rst_n, ring_rst_n          func         none       asynchronous, within one core_clk period to the synchronizer
lane_rst_n                      func         none       asynchronous, within 10 ns to each partition's pin
=============================== ============ ========== ===================================================================

In the func mode scan_out[9:0] carry the chains' last flops and are not to be sampled. The two periods on the core_clk chains' outputs hold because nothing samples them in this mode, and the func mode's constraints carry that proof. On the board test_mode and scan_en are tied to 0.

The table gives the worst slack at each interface in run signoff_full_4, from the flat timing check, which links both levels' netlists and parasitics. Every path not listed has at least the worst slack of its mode and corner (func setup +0.162 ns and hold +0.002 ns, shift setup +6.572 ns and hold +0.002 ns).

============================= ====== ================================= ====================================
interface                     mode   setup, slow                       hold
============================= ====== ================================= ====================================
lane inputs                   func   +1.724 ns (lane2_data[6])         at least +0.002 ns
output bus                    func   +3.475 ns (out_data[11])          +4.192 ns slow, +4.452 ns fast
                                                                       (out_data[0])
ring output                   func   +46.556 ns (ring_out_frame)       at least +0.002 ns
scan inputs                   shift  +14.332 ns (scan_in[4])           +0.079 ns fast (scan_in[9])
scan outputs                  shift  +26.453 ns (scan_out[1])          at least +0.002 ns
output bus                    shift  +20.577 ns (out_data[11])         +19.626 ns slow (out_data[0])
============================= ====== ================================= ====================================

The output skew check measures data and valid against out_clk at the pins: 0.813 ns at slow and 0.606 ns at fast, against the specification's 1.0 ns. The lane spread check gives 0.590 ns at slow and 0.239 ns at fast in the worst lane (lane 2), against 0.8 ns. The hand-off's skew reports give every input and output (runs/handoff_3). The specification, section Clock trees, gives every lane.

Power
-----

Power is measured on the bench's sustained workload in a window of fixed times in which all four lanes carry records, from 1,393,643.295 to 1,448,995.665 ns (6,366 core_clk cycles), at the typical corner in the func mode. Both levels use the same window, written into signoff/power_beam_channel.toml and signoff/power_algenib.toml by flow/power/workload_window.py from the workload's own simulation. The activity comes from a simulation without cell delays, so glitch power is left out. Each SRAM's access energy is counted apart from the sign-off command's figure for it (section SRAM energy below), and the top counts each partition with the windowed figure of the partition's own run.

Release 1.2's figure of 95.97 mW averages the whole workload of 1.658 ms, of which the lanes carry traffic for about 55 us and the rest is template loading over the ring, with each partition at its whole-run 15.79 mW and the SRAMs counted far too low. It is therefore mostly idle power. Counted in the window, release 1.2 draws the following (run power_baseline_1):

============================ ============== ==================
group                        top (mW)       each partition (mW)
============================ ============== ==================
clock network                8.28           9.56
sequential cells             12.90          14.76
combinational cells          0.86           1.07
macros, with SRAM energy     116.11         3.13
pads                         42.84          0
total                        180.99         28.51
core power, without pads     138.16         28.51
============================ ============== ==================

The top's macros are the four partitions (4 x 28.51 mW) and the output FIFO. A partition's macros are its two SRAMs. The pads drive the board's 10 pF and are reported beside the core, whose power is the specification's target. The release 1.3 candidate (run signoff_full_7, not signed off) draws 18.43 mW a partition and 84.77 mW of core power in the same window, 61% of release 1.2's, with 41.32 mW in the pads. Its top's VDD drop is 1.45% and the partition's 0.21%.

SRAM energy
~~~~~~~~~~~

The SRAM Liberty models give the clock pin an energy for each state of the port's enables. The power report weighs each state by the product of the enable pins' duties, as if they were independent, while a wrapper raises MEN with REN or WEN, so a read is weighed at the square of its duty and the report counts the SRAMs far too low (0.02 mW for a partition's two SRAMs over release 1.2's whole run). The generator therefore counts every read and write per port in the window from the workload's simulation, takes each state's energy from the Liberty at typ_1p20V_25C, and gives the sign-off command the difference from the report's own figure as macro_mw of each SRAM.

=============================== ============ ============= ===================== =====================
SRAM                            read (pJ)    write (pJ)    accesses in window    counted power (mW)
=============================== ============ ============= ===================== =====================
256x64 template store           49.634       63.437        1,336 reads           1.198
512x16 pulse buffer, port A     19.566       23.467        2,242 writes          0.951
512x16 pulse buffer, port B     19.566       23.467        2,132 reads           0.754
512x32 output FIFO, each port   36.010       42.317        1,472 writes, 1,424   2.052
                                                           reads
=============================== ============ ============= ===================== =====================

The counts are those of u_channel0, whose activity the partition's power run takes, and of the top's FIFO. The pulse buffer writes words 0 to 51 of each record from release 1.3 on, 2,242 writes in the window where release 1.2 made 2,767, so that with its reads it counts 1.704 mW against 1.927 mW.

The static IR drop limit of 3% is shared as 2.0% in the top and 1.0% in a partition. In release 1.2's traffic window the top's VDD drop is 2.43%, over its 2.0% share, and the partition's 0.10%, 2.53% together (run power_baseline_1); over the whole run it was 1.57% and 0.07%. The specification, section Power grid, gives both rails and the grid.

Views
-----

The hand-off views are rebuilt by ``make handoff`` from a build that ``make signoff`` has finished. It rebuilds nothing in the layout. It copies the signed-off GDS, netlists, parasitics and constraints into build/handoff/, writes the abstracts and timing models, and then reads every view back once. A level's views are written again whenever the content of their inputs changes.

A later metal change of the top is a level of its own in the hand-off, named in handoff_revisions of flow/handoff.mk. Its views are written to build/handoff/LEVEL/ with the file names of the release's top, read back by the same scripts, and use the partition's views in build/handoff/beam_channel/. The GDS cell, the netlist module, the LEF macro and the Liberty cell keep the name algenib, so the folder tells the two apart.

======================================= ===================================== =============================================================
view                                    levels                                source
======================================= ===================================== =============================================================
GDS                                     beam_channel, algenib                 the level's final GDS with its fill, and the seal ring at the top
LEF abstract                            beam_channel, algenib                 the level's final database
Verilog netlist                         beam_channel, algenib                 the netlist that the sign-off command exported
SPEF, slow, typical and fast            beam_channel, algenib                 the sign-off command's extraction of each corner
SDC, func and shift                     beam_channel, algenib                 the project's constraints of each mode
SDC for flat timing, func and shift     algenib                               the partition's lane crossing and lane reset bounds, under
                                                                              the chip's clock names
Liberty, slow, typical and fast         beam_channel, algenib                 the partition's model from its routed database and parasitics,
                                                                              and the chip's model with its pads on the partition's model
lane skew report, slow and fast         algenib                               flat, for each of the four instances
output skew report, slow and fast       algenib                               flat, data and valid against out_clk at the pins
pad table and pad order report          algenib                               the placed pad ring, against the pad table and the
                                                                              specification's south pad order
spare cell list and report              beam_channel, algenib                 the level's final database
flat timing report, slow and fast       algenib                               the hand-off netlists, SPEF and SDC alone
======================================= ===================================== =============================================================

The pad table in this document is the committed copy of the one that ``make handoff`` writes, and the target fails when the two differ.

Revision 1 has the ports, pad order, clocks and constraints of release 1.1 (revision 0) and the same partition. The host tells the function revisions apart as follows:

=============================== ============================= ======================================
item                            release 1.1 (revision 0)      revision 1
=============================== ============================= ======================================
REVISION, top register 0x0015   reads 0                       reads 1
event word 0, bits [12:8]       0                             the event's sequence number
=============================== ============================= ======================================

Two mask sets carry revision 1. Release 1.2 is the masks of release 1.1 with the top's Metal1 to Metal5 and Via1 to Via4 changed (run revision1_eco_1). Release 1.3 is a new full-layer base, built from RTL that holds revision 1, with every mask new. Both read REVISION = 1 and behave alike at the pins, so no register tells them apart. The mask set is told apart only outside the chip: by the GDS of the release, whose files have the checksums that make release-checksums writes at the release (eco/release_1_3.md5 for release 1.3, and release 1.1's checksums with the metal revision's GDS for release 1.2, at commit e95668c), and by the part's marking, which must therefore differ between the two. The two parts differ in power, as section Power gives.

The chip's timing models are of the func mode, and every output has an arc in them. write_timing_model makes arcs only from clocks defined on a pin, so the arcs of out_data, out_valid and scan_out[8], which tx_clk launches, and of out_clk are measured from the rising edge of core_clk through the divider, in the session that writes each model, and added as rising_edge arcs related to core_clk. The read-back fails when an output has no arc from an input. tx_clk changes only on rising edges of core_clk, so the data change on every second rising edge, the one on which out_clk rises, and out_clk falls on the edges between. An integrator who times the output bus from the model therefore defines out_clk on the model's out_clk pin as core_clk divided by two and adds a hold multicycle of one from core_clk to out_clk. The arcs carry no on-chip variation and hold the late delay, for an ideal edge at core_clk's pin. The notes that come with the models (build/handoff/algenib/timing_model_notes.txt) give the constraints and the early delays.

Parasitics
----------

Each level's SPEF holds only that level's nets, as the sign-off command extracted them from its routed database. To time the chip, link both levels' netlists with their hierarchy in OpenSTA, read the chip's SPEF first, and then the partition's SPEF once under each of u_channel0 to u_channel3 with ``read_spef -path``, so that each net that crosses a partition pin joins its two halves. Read in the other order, 176 drivers are left partly annotated, and OpenROAD's hierarchical link leaves those nets without parasitics in either order. ``make handoff`` therefore reads every corner back in OpenSTA and fails when a driver with a routed wire lacks parasitics. Drivers without a wire fall into three classes:

============ ========== ======= ==========================================================================
class        partition  chip    reason
============ ========== ======= ==========================================================================
unconnected  269        1,288   an output that drives no pin: the spare cells' outputs, each partition's 16 pulse buffer port A data outputs and three unloaded buffers, and the output FIFO's 32 port A data outputs
pad          0          30      an output pad's pad pin, joined to its chip pin only by the bond pad over it
port         0          59      a chip input pin, joined to its input pad only by the bond pad
============ ========== ======= ==========================================================================

The chip's SDC sees each partition as a cell, so it cannot carry the partition's own bounds on the lane crossings and the lane reset. The hand-off therefore adds two files for timing the chip flat, algenib/algenib_flat_func.sdc and algenib/algenib_flat_shift.sdc, each read after the chip's SDC of its mode. Both bound every crossing between an rx_clk and core_clk, both ways, to 8.0 ns with set_max_delay -ignore_clock_latency and remove its hold check with set_false_path -hold. The func file also bounds lane_rst_n to 20 ns from its pad, the sum of the top's and the partition's 10 ns, with no hold check. ``make handoff-timing`` times the chip flat from the hand-off netlists, SPEF and SDC, these additions among them, with the kit's Liberty, as the flat timing check does from the sign-off command's own files and the committed additions.

Metal-only changes
------------------

Both levels carry spare cells for a change after tape-out that leaves the base layers alone. The specification, section Spare cells, gives the mix of a cluster, the placement rule and the counts. ``make handoff`` lists every spare of a level with its cell, place and cluster in build/handoff/LEVEL/LEVEL_spares.txt, and reports the logic cell farthest from a cluster.

A change takes the cells of the nearest cluster. Each input of a spare that the change uses is taken off its tie cell and joined to the new logic, and each output that it uses is routed to its loads. The tie cell keeps its other loads. A spare flop is already clocked by core_clk from a leaf of the tree, with D and RESET_B tied low, so it can take new logic in the core_clk domain with no change to the tree. For another domain its CLK is moved to a leaf of that domain's tree within reach, whose fanout must stay at eight or below. RESET_B is joined to the reset of the domain. A spare flop is in no scan chain, so its faults are untested unless the change also stitches it into one.

After the change, the level is routed again in the metal layers only, extracted and timed at both corners, and the sign-off command is run again on it. Its frozen check can then prove that the base layers are unchanged.

Sign-off status
---------------

Release 1.2 signed off in run signoff_full_6, one make signoff from a fresh clone of commit e95668c beside the specification's locked limits. It rebuilt release 1.1, whose final databases, DEF and GDS matched the committed checksums, applied metal revision 1 to the rebuilt top, ran the sign-off command on beam_channel, algenib (revision 0) and algenib_rev1 (revision 1) in both modes at every corner, and then every project check on both revisions, with the negative cases. ``signoff run --release`` then passed for all three on the same build. The layouts are byte for byte those of runs signoff_full_5 (release 1.1) and revision1_eco_1, and so are the figures below.

============== ================ ======== ==============================================================================
level          verdict          passed   figures
============== ================ ======== ==============================================================================
beam_channel   SIGNOFF PASS     28       setup +0.081 ns at slow, hold +0.026 ns at fast, both modes
algenib        SIGNOFF PASS     30       setup +0.646 ns at slow, hold +0.036 ns at fast, both modes; levels and the
                                         die area goal pass
algenib_rev1   SIGNOFF PASS     31       setup +0.646 ns at slow, hold +0.035 ns at fast, both modes; [frozen]
                                         against release 1.1, 0 cells added, removed, moved or resized, 47 nets
                                         rerouted
============== ================ ======== ==============================================================================

The worst setup path of the partition runs from core_rst_n into u_ring_node.request_addr[4], and its worst hold path into the template store's A_ADDR[4]. The top's worst setup path runs from u_channel0's link into g_link[0].u_link_receiver.age[15], and its worst hold path from u_record_emitter.write_data_q[31] into the output FIFO's A_DIN[31]. DRC found no violation and LVS passed in all three configurations. Every project check passed on release 1.1 and each negative case failed:

====================== ===================================================================================
check                  result in run signoff_full_6
====================== ===================================================================================
scan shift             ten chains shifted whole, lengths in section Scan, with the spare flops left out
four-state reset       no control output unknown after reset, RTL and synthesized netlists
flat timing            func setup +0.162 ns slow, +1.961 ns fast, hold +0.103 ns slow, +0.002 ns fast,
                       shift setup +6.572 ns, hold +0.002 ns
lane spread            0.590 ns slow, 0.239 ns fast (limit 0.8 ns)
output skew            0.813 ns slow, 0.606 ns fast (limit 1.0 ns)
clock insertion        insertion 4.029 ns, skew 0.483 ns at slow (limits 5.9 and 0.7 ns)
channels               40.00 um (limit 40 um)
utilization            51.98% (limit 52%)
====================== ===================================================================================

On revision 1 the same checks passed with the same figures, but for flat hold at slow, +0.101 ns; the revision places no cell, so utilization was not run on it. The worst flat hold path, +0.002 ns at fast in both revisions, is the partition's own worst path inside u_channel2, 0.024 ns below the partition's figure alone. The floorplan check and the pad order check run in CI on the placed databases and are not part of make signoff; ``make handoff`` runs the pad order check again on the routed top (runs/handoff_4). The sign-off configuration's list of open items is empty.

These were not checked, or were estimated, in run signoff_full_6:

- DRC and LVS inside the kit's cells that are black boxes (SRAMs, pad cells, bond pads, pad fillers and corners), and inside the partitions at the top, which their own run covers.
- Metal density of the partition. The top's DRC checks density with the partitions as black boxes.
- Antenna rules at the inputs of the partition and of the output pads in the top, whose abstracts give no gate area.
- Glitch power, since the activity comes from a simulation without delays.
- The pads' own current in the IR drop, and IOVdd and IOVss, which feed no core cell.
- Setup and hold of the top through the partition's timing models rather than flat. The flat timing check covers it.
- Equivalence with scan_en at 0, since the chains are stitched after synthesis. The scan shift check covers shifting.
- Three mutants survive, each with its reason in run bench_5.
- Antennas under a stricter reading of the kit's deck (``make antenna-strict``, the specification's section on antennas): no SRAM input is above 90% of the ratio of 200, but five standard-cell inputs in each partition and five in the top are, and two gates of fanout5110 in each partition read 200.3.
