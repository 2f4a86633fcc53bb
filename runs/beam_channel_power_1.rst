beam_channel clock gates and pulse buffer writes for release 1.3
===================================================================

The partition's core power while the lanes carry traffic was cut in its RTL, with the function of revision 1 (commit c8c70a3) unchanged. Thirteen clock gates were added to register banks that hold their value on most cycles of the traffic window, and the lane receiver no longer writes the words of a record that the core side never reads. The physical flow was not run, so every saving below is an estimate.

Clock gates
-----------

Each gate is the clock_gate wrapper in its registers' own clock domain, with test_mode on its test input. Every gated block keeps its own load condition, so a gate only removes edges at which the bank would hold. A bank with a synchronous reset has the reset in its enable. The held bits are the traffic window's bank table for u_channel0 (bits held while clocked, of the bank's width). The open share is read from the RTL for the window's singlet records, one every 147 core cycles.

================= ================= ===================================================== ===== ======== ========================================= =========== =========
unit              gate              registers                                             flops clock    enable                                    open share  held bits
================= ================= ===================================================== ===== ======== ========================================= =========== =========
channel_registers u_counter_gate    the five counters                                     160   core_clk any counter step, or the reset            2 of 147    159.6
channel_registers u_access_gate     store request (write, address, data, half), reg_rdata 106   core_clk reg_req or store_wait                     ring access 106.0
ring_node         u_frame_gate      in_shift, held request                                102   ring_clk a frame bit shifted in, or a launch       ring frame  102.0
ring_node         u_access_gate     request registers, read_data                          81    core_clk a request in progress or a pending toggle ring access 81.0
record_processor  u_stamp_gate      commit_stamp                                          128   core_clk commit_ptr moved                          1 of 147    127.9
window_loader     u_descriptor_gate bank_slot, bank_commit_count, bank_class, bank_time   124   core_clk start_load, or window words 0 to 3        5 of 147    123.8
doublet_splitter  u_stream_gate     current value, shift, flags and bank                  45    core_clk stream_valid                              16 of 147   40.7
doublet_splitter  u_peak_gate       peak1 and peak2 shift and value                       84    core_clk found                                     2 of 147    83.7
doublet_splitter  u_fit_gate        separation, classes, times, ratio, fit counters       115   core_clk the six states that load them             9 of 147    114.7
doublet_splitter  u_sum_gate        accumulator, sum_word0, sum_word1                     68    core_clk product_fit                               6 of 147    67.1
doublet_splitter  u_result_gate     coarse, amplitude1 and amplitude2 with their flags    94    core_clk sum_ready or coarse_valid                 2 of 147    93.5
serial_divider    u_step_gate       remainder, divisor, count, quotient                   57    core_clk start or running                          0 (singlet) 57.0
link_sender       u_queue_gate      the four queue entries                                76    core_clk beat_valid                                20 of 147   73.4
================= ================= ===================================================== ===== ======== ========================================= =========== =========

The gates take 1,138 core_clk flops and 102 ring_clk flops. Of the 1,703 core_clk flops that release 1.2 left ungated in a channel, the window shows 1,626.5 bits held on an average cycle, and the new gates take 1,128.5 of them. From the open shares, about 1,103 flop clock edges are removed in each core cycle. A held sg13g2_dfrbpq_1 takes 0.021 to 0.032 pJ a cycle on its clock pin at typical, besides 2.8 fF of pin load, so the gates save an estimated 3.2 to 4.6 mW a partition at 115 MHz on the flops alone, 13 to 18 mW for the chip, less about 0.03 mW a partition for the gates themselves. The clock buffers behind each gate stop too, which adds to the saving. The ring gate saves about 0.03 mW a partition.

Some banks stay ungated. The link output register (19 flops) and the template low half (32 flops) are reset, and their reset cannot be seen at the chip pins, so a mutant that dropped the reset term from a gate's enable could not be caught. The splitter's multiplier pipeline and the correlator's stream_value load on every cycle with no load condition. Gating them would change the units' outputs in cycles where they are not valid, which the equivalence check of each unit against revision 1 would reject.

Pulse buffer writes
-------------------

Port A now writes only words 0 to 51 of each record. The reserved words 52 to 62 and the CRC word are checked on the lane side and never read by the window loader, which reads words 0 to 35 and 36 to 51 of a slot. The SRAM access table of the traffic window gives these 12 writes a record at 23.47 pJ each, 0.88 mW for the four channels, about 0.22 mW a partition. The change adds a compare of word_index on rx_clk and no register.

Template store reads
--------------------

The template store is not changed. The correlator reads the 8 template words of a class once in each of its four passes, 32 reads a record where 8 would do. The traffic window gives the 24 extra reads 3.59 mW for the four channels, 0.90 mW a partition at 49.63 pJ a read. Keeping the class in registers would need 512 flops loaded from tap_word in the first pass and a 32-to-1 tap select of 16 bits. Its own energy is estimated at 0.15 to 0.25 nJ a record, against 1.19 nJ saved, so it would save about 0.7 mW a partition. It would add about 34,000 um² of cells (9% of the partition's cell area, about five points of utilization in the fixed outline) and 512 scan flops. The correlator's store requests would then differ from revision 1, which the per-unit equivalence check cannot accept, so only the bench would verify the new datapath. Loading the registers straight from the SRAM would add load to the SRAM read path, which binds. Interleaving two passes on each word would halve the reads with 152 more accumulator flops and a second sample select for each lane, and changes the correlator's datapath just as much. Neither change was made, because its risk is not small.

Verification
------------

============================================================== ================ ============================================================
run                                                            folder           result
============================================================== ================ ============================================================
``signoff run signoff/beam_channel.toml --only lock,design,``  fn_part_0        bench 17 of 17, 144 cycles a record, mutants 30 of 30 (15
``bench,mutants -j 2``, revision 1 RTL (c8c70a3)                                set aside) and 19 of 20
the same, final RTL                                            fn_part_3        bench 17 of 17, 144 cycles a record, mutants 30 of 30 (15
                                                                                set aside) and 19 of 20
``signoff run signoff/algenib.toml --only bench,coverage``     fn_top_3         bench 20 of 20, 144 cycles a record, lines 100% (1,344 of
``-j 1``, final RTL                                                             1,344), branches 98.97% (575 of 581)
formal check of each gated unit against c8c70a3                gate_equiv_3,    proved: channel_registers, ring_node (0.4 s), record_processor
(checks/formal/gate_equiv.py, reset free, test_mode 0)         gate_equiv_4     (37.6 s), window_loader, doublet_splitter (18.9 s),
                                                                                serial_divider, link_sender
the same for beam_channel, with revision 1's lane_receiver     gate_equiv_top   proved (58.3 s, 369 registers paired)
the same for lane_receiver                                     gate_equiv_lane  failed, since pb_write differs by design
the same with the counter gate's reset term left out, and with gate_equiv_wrong channel_registers failed (counterexample, 0.2 s),
the peak gate opened by stream_valid                                            doublet_splitter undecided at 300 s, a failure
============================================================== ================ ============================================================

The folders are under the build folder. The only survivor in both partition runs is mutant 100, doublet_splitter's CLASSIFY match inverted for time2_low, the survivor of release 1.2. Lock gives N/A, because this checkout has no shared lock beside it. The bench and cases are unchanged.

No default mutant fell on a new enable, so each of the 29 terms of the new enables was also forced to 0 by hand in a scratch copy and run on the locked bench, its twelve runs in turn until one failed. The counter reset term was caught by reset_core, the stamp enable by reset_lane, the fit gate's CAPTURE, CHECK and DIVIDE terms and both divider terms by doublets, the CRC and full-drop counter terms by errors, and the other 19 by workload. The count_unresolved term of the counter enable was not caught. It is implied by count_pulse, which link_sender sets in the same cycle, so it changes no output of the partition and is needed only for the unit's own equivalence. A forced 1 on an enable gives revision 1's block.

The pulse buffer change leaves lane_receiver unequal to revision 1 at its SRAM pins, by design, and it gained no gate. A mutant that moved its word limit above 52 would write unread words and survive; none was drawn.

Synthesis with the flow's script (make synth) gives 19,463 cells and 365,872 um² (release 1.2 19,527 and 365,722), 23 clock gates and 4,227 flops. On that netlist, before any buffering and with ideal clocks at the slow corner, every new gate enable meets its gating check. The worst is the counter gate, at +1.91 ns, on core_rst_n, whose late pin budget also feeds every reset flop. The enable of the ring node's request gate leaves core_rst_n out for that reason. The paths from and to the template store are as before (+2.49 ns from its output, +6.05 ns to its inputs, against +2.48 and +6.05). The netlist's worst slack, -2.91 ns against -2.62 ns for release 1.2's netlist, lies on unbuffered core_rst_n fanout into the window loader, and its worst path between registers, in the correlator's accumulate stage, which this change does not touch, moved from -0.76 to -0.85 ns with Yosys's mapping. After the clock tree each gate's clock arrives ahead of its flops', so the reset paths into u_counter_gate should be watched.

Not run: the physical flow, power, timing with a clock tree, gate-level simulation, the crossing check (the held ring request now launches from a gated ring_clk) and the scan shift check. The specification still gives ten clock gates and 17 clock roots in the partition, and says that every word of a record is written.
