Algenib-EVB design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Each row below gives a case that failed, its severity, the fix that the specification now carries, and the run or check that covers it. Cases 15 to 19 were found later in the same way, while the interface was being specified. Cases 20 to 24 come from the review of metal revision 1, and cases 25 to 29 from the review of release 1.3, the full-layer base that carries revision 1 and lowers the power. Cases 30 and 31 were found after the release 1.3 candidate had been laid out.

Bench runs are named by their test (workload, throughput, errors, doublets, ringload, reset_core, reset_lane, reset_ring, reset_all, dark, merge and wrap). All twelve passed in run signoff_full_4, on the RTL and, from four start states each, on the synthesized and the final netlists of both levels. The project's own checks named below ran in the same run and passed, each with its negative case failing: check-reset-x on the RTL and the synthesized netlists, and check-output-skew, check-clock-insertion, check-flat-timing and check-lane-spread on the routed layouts of both levels. The floorplan check runs in CI on the placed partition and was last recorded in run beam_channel_place_6.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With offsets of 0, 0, 0 and 5 us, a quiet gap and two cells 3 us apart, the merge releases three pulses of the first cell because link 3 is idle. The first event leaves without beam 3 and the second is aborted by the late pulse.
     - high
     - Each pulse carries its commit count. A head is released when every link holds a head, or when it has itself waited its timeout. A pulse earlier than the open event's start is dropped as late and counted.
     - bench run merge (unequal offsets, a quiet gap and two cells closer than the spread), run signoff_full_4
   * - 2
     - Two cells 4 ticks apart inside a window of 20 give the order A0 A1 B0 A2 B1 A3 B2 B3. After the first abort, A2, B1 and A3 open a new event, which leaves as one event of two cells.
     - high
     - After an abort the resolver drops and counts every pulse up to the window end and moves the end out for each pulse that it drops. WINDOW is shorter than 4 x min_sep.
     - bench run doublets (two cells in one window, interleaved and with a missing beam, and a resolved doublet on all four beams), run signoff_full_4
   * - 3
     - A lane reset alone sets the commit pointer from 5 to 0, three Gray bits change at once and the core reads 13 records from eight slots. A ring reset alone flips a request toggle and the core makes a write that nobody sent.
     - high
     - Each crossing is reset as a unit through a held and acknowledged request. Toggle receivers load their last-seen value in reset. A channel stays empty while its lane side is in reset or its clock is stopped, and a ring node does not accept a frame while its core side is in reset or busy.
     - bench runs reset_core, reset_lane, reset_ring and reset_all (each reset alone in mid-traffic and in each cycle of a crossing transfer, with an access in the first cycle after it, and all together at minimum length) and dark (a stopped lane clock), run signoff_full_4
   * - 4
     - A divider reset with core_rst_n holds tx_clk low, so the tx_clk registers never see an edge in reset. After a reset in mid-traffic the read pointer keeps its old value and stale words go out as valid.
     - high
     - The divider is released at least two core cycles before the tx_clk registers.
     - bench run reset_core (a core reset in mid-stream) and check-reset-x (the four-state simulation from power-up through a second core reset, on the RTL and the synthesized netlists: out_clk known with 140 and 83 rising edges after the two resets), run signoff_full_4
   * - 5
     - At 10 pF the output pad takes 4.1 ns at slow. With 5% OCV and the clock-to-output on data only, the skew is about 0.88 ns before the pad's rise and fall difference and any wire, and one tx_clk leaf for 18 loads breaks the fanout limit.
     - high
     - All output pads are sg13g2_IOPadOut30mA, the output registers stand beside their pads on a balanced subtree of at most eight sinks a leaf, and out_clk carries a delay matched to one clock-to-output.
     - check-output-skew on the routed chip with OCV, run signoff_full_4: 0.813 ns at slow, 0.606 ns at fast
   * - 6
     - The last event of a burst is committed only by a later pulse, so after the traffic stops it never leaves.
     - medium
     - The open event is committed when no pulse has been released for MERGE_WAIT cycles.
     - every bench run, each of which ends its traffic and expects every event at the pins, run signoff_full_4
   * - 7
     - A core reset after 41 of 72 beats leaves the host taking the next header as the rest of the old event, and its beat pairing stays shifted.
     - medium
     - out_valid is high from the first to the last beat of an event and any core reset forces it low. A fall inside an event marks it as truncated.
     - bench run reset_core (a core reset inside an event, checking the truncation and the next event), run signoff_full_4
   * - 8
     - An event opens at 2^40 - 3, and an unsigned compare places the next cell at corrected time 20 before it.
     - medium
     - The merge and the resolver compare by the sign of the 40-bit difference. The times compared lie less than 2^39 apart.
     - bench run wrap (across the wrap and with an offset larger than the raw timestamp), run signoff_full_4
   * - 9
     - A slot is busy about 384 cycles without waiting, so at the full rate a 20 us offset spread drops about 60% of the earliest beam's records.
     - medium
     - The supported spread is stated (700 ticks) and the offset registers are limited to it.
     - bench run workload (at the largest supported spread with no drops), run signoff_full_4
   * - 10
     - Loading the window (36 reads) before 128 cycles of correlation and 16 more gives 180 cycles a record against 147.2, and 18% of the records drop at the full rate.
     - medium
     - Two window banks, the next record loading while the current one correlates. Port B carries 52 reads a record.
     - bench run throughput, run signoff_full_4: cycles_per_record 144
   * - 11
     - The 784 um template store in a 1,210 um partition always covers the middle of the partition, where the core_clk pin was planned, and blocks Metal1 to Metal4 there.
     - medium
     - A 40 um pin band along the partition's north edge, above the store.
     - floorplan check in CI (pin sides and keep-outs, run beam_channel_place_6) and check-clock-insertion, run signoff_full_4: insertion 4.029 ns, skew 0.483 ns at slow
   * - 12
     - The input pad's rise and fall delays differ by about 0.6 ns at slow, so a lane can meet a budget at the partition's pins and fail flat. Link, ring and reset ports have no budget at the chip pins.
     - medium
     - The partition's port budgets are derived from the top-level paths at both corners, and flat timing confirms them.
     - check-flat-timing in both modes at slow and fast, run signoff_full_4: func setup +0.162 ns at slow, hold +0.002 ns at fast
   * - 13
     - Records arrive every 147.2 cycles and are served in 144, so no backlog builds and a plain mean reads 147.2.
     - low
     - The backlog is built first, by a burst that the output cannot carry or by faster lanes, and the output port sends events back to back.
     - bench run throughput, run signoff_full_4: cycles_per_record 144 after the backlog is built
   * - 14
     - The centred lane pins leave at most 245 um on each side, and the pulse buffer is 403 um wide.
     - low
     - A 40 um capture band along the south edge, with the buffer above it in MX and its pins facing north.
     - floorplan check in CI (macro orientation and capture band, run beam_channel_place_6) and check-lane-spread, run signoff_full_4: 0.590 ns at slow, 0.239 ns at fast in the worst lane
   * - 15
     - With one beam dark and the offsets at the supported spread, every head waits for the timeout and the later beams wait the spread again, so the earliest beam's buffer overflows.
     - high
     - Each beam's timeout is MERGE_WAIT less that beam's offset above the smallest, so one particle's heads time out together.
     - bench run dark (one beam dark at the supported spread and the full rate, with no drops), run signoff_full_4
   * - 16
     - A head times out and is released while an earlier pulse is committed but still inside another channel, which then arrives late.
     - high
     - A timeout release waits while a link without a complete head has link_pending high or a header partly received, and the resolver counts no idle time meanwhile. The MERGE_WAIT rule counts every difference in channel latency up to commit.
     - bench run merge (an earlier pulse held in another channel past the timeout), run signoff_full_4; make check-merge-hold (a particle's last pulse held while three links become pending in turn, five events expected)
   * - 17
     - After an abort the end moves out by a whole window for each dropped pulse. When pulses come more often than once a window the abort never ends, and every later event is dropped.
     - high
     - The abort end becomes the dropped pulse's time plus one window, and the abort state ends after MERGE_WAIT cycles without a released pulse.
     - bench run merge (window 46 ticks with an ambiguous group, then an abort and a long idle), run signoff_full_4
   * - 18
     - A lane reset while a pulse is halfway over the link leaves that link stalled with a partial header, and the merge then waits on all four beams.
     - high
     - The channel finishes the pulse already on the link, then empties and acknowledges, and holds its lane side in reset until then.
     - bench run reset_lane (a lane reset while a pulse is part-sent, and with pulses held and queued at a stalled top), run signoff_full_4
   * - 19
     - A template that reaches past the end of the window at the larger shifts changes the Gram matrix, so the stored coefficients give wrong amplitudes.
     - medium
     - A template has at most 17 nonzero taps, h[0] to h[16], so the whole pulse stays in the window at all 16 shifts, and samples outside the window count as zero.
     - bench run doublets (peaks at the window's end checked against the reference model), run signoff_full_4

Metal revision 1
----------------

The change request for metal revision 1 was reviewed in the same way against the requirements, the interface specification, this specification and the RTL before the ECO was written. Its function matched the RTL. The five cases below concern how the change is built and verified, and are numbered on from the plan's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The base rebuilds byte for byte only at the release's thread counts. Built at another count, the ECO lands on a layout that is not release 1.1, and [frozen] compares it with the same rebuilt start, so every check passes on a metal patch that fits no wafer. The top's [frozen] sees each partition only as a macro.
     - high
     - The checksums of both levels' final database, DEF and GDS of release 1.1 are committed with their generator, and the ECO stops unless the rebuilt base matches them. A mask comparison of the revision's GDS with the release's shows every base layer, and the whole partition cell, unchanged and lists the metal and via layers that differ.
     - make check-base, and make check-base-wrong on a base with one line added to the top's DEF; make check-masks, and make check-masks-wrong on a GDS with one Activ shape of the top and one shape of the partition moved by 0.1 um
   * - 21
     - The new nets reach clusters up to 200 um away, so a global router can take them onto the upper metals, and an incremental detailed route moves neighbours and clock trunks. A moved neighbour can take the flat hold margin at fast, +0.002 ns in release 1.1, below zero with no cell free to repair it. Removing and placing fillers again breaks the base layers.
     - high
     - Only the touched nets are routed, on Metal2 to Metal5, with every other net held as fixed special wiring in a scratch copy of the database and the new wires copied back. No placement, filler, resize or diode command runs.
     - the [frozen] check of the configuration algenib_rev1 (at commit e95668c) with TopMetal1, TopMetal2, TopVia1 and TopVia2 frozen, the goal nets_rerouted, and the ECO route's own comparison of every untouched net's wire with the base's, in runs revision1_eco_1 and signoff_full_6
   * - 22
     - A mux at commit_words[8+k] selected by command_commit alone loads EVENTS[k] in a reset cycle that follows a commit, where the patched RTL loads 0. A decode ORed into rdata_q[0] sets it during a reset, since the request address has no reset, and makes it unknown at power-up.
     - medium
     - The commit term is gated by the core reset as commit_words is, and the REVISION term by the request out of reset, the term of ack_q.
     - equivalence of the ECO netlist with the patched RTL in the sign-off run of algenib_rev1 in runs revision1_eco_1 and signoff_full_6 (the release netlist fails it on exactly the six changed registers), and check-reset-x on the ECO netlist and the patched RTL
   * - 23
     - A 16-bit decode of 0x0014 gated by the request and the reset, built from scratch, needs about 18 two-input gates beside five muxes, about 25 cells from five or six clusters. Tapped nets that already drive eight loads fail the fanout limit.
     - medium
     - The terms are found in the release netlist by their function and reused below the fanout limit. Address bits 0 and 1 each drive eight loads, so REVISION moves to 0x0015, whose decode exists as three nets. The change takes 12 spares in four clusters.
     - the spare and tapped-net tables of the ECO's run record, and the electrical check of the sign-off run of algenib_rev1 in run signoff_full_6
   * - 24
     - Long new nets end on the smallest gates of the design, and the flow's only antenna repair is a diode, a new cell on the base layers.
     - medium
     - Antennas on the new nets are repaired by jumpers on the global route, and a net that still fails after detailed routing is routed again alone below the failing layer, so that no stretch joins its driver only through a higher layer. No diode is added.
     - the antenna check of the sign-off run of algenib_rev1 in run signoff_full_6, and the ECO route's check_antennas on every touched net
   * - 25
     - No power window is set, so power averages the whole workload of 1.658 ms, in which the lanes carry records for about 55 us and the rest is template loading over the 10 MHz ring. The 95.97 mW of release 1.2 is mostly idle power, a saving in idle registers would meet a goal with the traffic power unchanged, and the IR check sees the average.
     - high
     - Power, the baseline, the SRAM access counts and the IR check use one window of fixed times in which all four lanes carry records (1,393,643.295 to 1,448,995.665 ns), written by flow/power/workload_window.py from the workload's own simulation. The goal is on core power, power_mw less pad_power_mw, since the pads drive the board's fixed 10 pF.
     - make check-power-window, and make check-power-window-wrong on a window 10 us past the traffic; the baseline in that window (runs/power_baseline_1)
   * - 26
     - The 256x64 datasheet's 72.56 pJ is the clock-pin energy with read and write enabled together, a state that no wrapper drives; a read costs 49.63 pJ and a write 63.44 pJ, and a port of the 512x16 and 512x32 19.57 and 36.01 pJ to read. Counting every access at the datasheet figure credits a saving in reads 31 to 46% too high.
     - medium
     - The generator counts reads and writes apart, per port, and takes each state's energy from the Liberty at the power corner. macro_mw adds only the difference between that energy and the SRAM's own figure in the power report. The report's own figure is far too low because OpenSTA weighs each state by the product of the enable pins' duties, as if MEN and REN were independent.
     - the counts and energies beside the report's SRAM share (runs/power_baseline_1); make check-power-settings, and make check-power-settings-wrong on a macro_mw changed by 0.01 mW
   * - 27
     - A power run of the top takes each partition from the partition's own complete run on the same GDS. A baseline made with the power and ir checks alone leaves the released complete run in place, so the top counts each partition at its whole-run 15.79 mW, and the goal is set about 50 mW low. A top run with a partition report from a power-only run falls back to the partition's Liberty, which states no power.
     - high
     - The baseline sets macro_mw.beam_channel from the partition's windowed report. A complete run names the partition's report in the beam_channel [[macro]], and the top's power note is held to the partition's windowed figure.
     - the baseline's top figure, the top's own share plus four times the partition's (66.935 + 4 x 28.515 = 180.994 mW, runs/power_baseline_1); make check-power-settings, which fails on release 1.2's complete top run (15.79 mW against 28.515)
   * - 28
     - With WINDOW gated by a write to its address alone, a write of 0x14 followed by a core reset leaves 0x14, where 16 is expected. With EVENTS gated by count_event alone, the first event after a core reset carries the old count's low bits and not 0.
     - medium
     - A gated bank's enable is its load condition or its own synchronous reset, and a bank whose gate would save nothing stays ungated. Each gated unit is proved sequentially equivalent to its revision 1 RTL, reset free.
     - the locked reset_core run; make check-gate-equiv on the eleven gated units, and make check-gate-equiv-wrong on top_registers with its configuration gate's reset term removed; check-reset-x
   * - 29
     - New enables join the control draw of the mutant check. An extra bench counts for the mutant check in an ordinary run but not at a release, and the locked bench already has its twelve runs, so survivors caught only by an extra bench pass in CI and fail the release run.
     - medium
     - The bars hold on the locked bench alone after every RTL change, with no extra bench. Each enable term was also forced to 0 on the locked bench, and every term but one was caught; the one left (count_unresolved, always set with count_pulse) changes no output of the partition.
     - the mutant check of both levels in CI and in make signoff, with no extra bench configured (run signoff_full_7: 27 of 30 and 19 of 20 at the top, 30 of 30 and 19 of 20 at the partition; runs beam_channel_power_1 and top_clock_gates_1)
   * - 30
     - The splitter issues a beat only with a credit, and a credit returns five cycles after its beat's issue, so four credits carry four beats in five cycles and link_valid falls inside every pulse.
     - medium
     - The link sender's queue has eight entries and the splitter eight credits, so a pulse's 21 beats leave in 21 cycles while link_ready is high.
     - make check-link-rule (the Link rule at the partition's ports for singlets and doublets, link_ready high, alternating and random, MAC_LANES 4 and 8)
   * - 31
     - Once the output FIFO is full, the merge holds each due head back for room while the resolver counts the wait as idle time, so an open event is committed after its first pulse and every later pulse of the particle leaves as an event of its own.
     - high
     - The resolver counts no idle time while the merge holds back a due head, whatever holds it back: a pending link, room in the output FIFO or the record emitter.
     - make check-merge-room (22 doublet particles on all four lanes back to back, with the output FIFO full after about 15 of them, 44 four-beam events expected)
