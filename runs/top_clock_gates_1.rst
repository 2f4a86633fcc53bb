Clock gates of the top and the gate equivalence check
=====================================================

The top had no clock gate for its registers, so every one of them was clocked in every core_clk cycle of traffic. 43 gates now clock 2,006 of them: the configuration, counter and read data banks of top_registers, the resolver's event window, the emitter's header, commit and write port banks, and in each link receiver the header registers, the low half, each of the six queue words and the area data register. The specification's section Clock gates of the top lists each gate with its bank and enable, and the banks left on core_clk with the reason.

Each gate's enable is its bank's load condition or its synchronous reset. The gate equivalence check proves each gated unit equal to its revision 1 RTL with the reset free (make check-gate-equiv on commit 17c7c69)::

    top_registers: proved (dprove, 1.2 s, initial state equal, 27 registers paired, 0 free)
    coincidence_resolver: proved (dprove, 0.2 s, initial state equal, 19 registers paired, 0 free)
    record_emitter: proved (dprove, 0.3 s, initial state equal, 22 registers paired, 0 free)
    link_receiver: proved (dprove, 2.3 s, initial state equal, 27 registers paired, 0 free, reset at the first clock edge)
    4 passed, 0 failed

make check-gate-equiv-wrong fails, as it must, on top_registers with the configuration gate enabled by write alone (a counterexample in 0.1 s). Before the check was applied to the top it was tried on the partition's template store: an ungated rewrite proved equal to the gated unit, a rewrite with the read data gate enabled by ring_done failed, and a 2 s limit gave undecided, which fails. A coincidence_resolver whose window gate leaves out the reset proves equal, because every path out of IDLE loads the whole window before it is read, so that reset term is kept for the rule alone. A link_receiver whose queue words are all enabled by the word beat fails.

A gate on the three derived stages of top_registers (202 flops), open for the four cycles after each write, was also tried. Its proof needs the invariant that held stages equal the function of the configuration, and pdr left it undecided after 400 s from zero and after 1,200 s with the reset at the first clock edge, so the gate is not in the RTL.

The first version clocked the whole area queue of a link receiver through one gate opened on every area beat. Synthesis kept the queue's hold multiplexers and the top grew by 98 cells, which took the starting utilization to 52.01%. With a gate for each word the word loads on one cycle in 60 rather than one in 10, and its multiplexers go.

==================================== ================ ================ ==================
figure                               revision 1       one queue gate   a gate per word
==================================== ================ ================ ==================
top cells (synthesis, pads left out) 15,011           15,109           13,759
top cell area, um²                   268,152          269,295          254,501
top area with scan flops, um²        311,945          313,088          298,294
clock gates in the top               0                19               43
flops behind a gate                  0                2,006            2,006
==================================== ================ ================ ==================

The function is revision 1's on the locked bench and cases. ``signoff run signoff/algenib.toml --only lock,design,bench,coverage,mutants -j 2`` and ``signoff run signoff/beam_channel.toml --only lock,design,bench -j 2`` on commit 17c7c69, each into a folder of its own under build/::

    top        bench 20 of 20 items, cycles_per_record 144 (128 s)
               coverage: lines 100% (1,352 of 1,352), branches 98.98% (582 of 588) (129 s)
               mutants: all 28 of 30 (93.3%, one more proved equivalent), control 19 of 20 (95%) (825 s)
    partition  bench 17 of 17 items, through the top's bench

The same runs on commit abf235a, before the window gate opened on pulse_valid, gave the same figures and survivors.

Survivor 9 is new: the drop count term of the counter gate's enable stuck at 1, which holds the gate open in every cycle. The counters keep their own load conditions, so the mutant changes no output. The gate equivalence check proves top_registers with that enable tied to 1 equal to revision 1 in 3.2 s, but signoff's own proof on the whole chip did not finish within its limit. Survivors 24 and 102 are the pulse buffer's write clock inverted and the ring node's core_ready ignoring ring_ack_sync, two of the three survivors of run bench_5.

Each enable term was also forced to 0, one at a time, in a Verilator build of the locked bench with the sign-off command's flags, the twelve runs taken until one failed (scratch folders under build/, not a check of the project). Eight more terms were tried after the last sign-off run. The command, commit and write_header terms of the emitter's gates, the header beat and low half terms of the link receiver and its drain term were not tried, and rest on the mutant draw alone.

=============================================== ==========================================================================
term forced to 0                                result
=============================================== ==========================================================================
config gate: write, reset                       caught by reset_core: the event words differ after WINDOW was written
counter gate: reset, count_event                caught by reset_core: sequence number 7 after a reset, where 0 is due
counter gate: count_late, drop count            caught by merge (LATE) and doublets (ABORT_DROPS)
counter gate: count_abort                       passes every run: an abort always comes with a drop count of 1 to 5,
                                                which opens the gate as well
read data gate: reg_req                         caught by reset_core (EVENTS reads 0)
read data gate: reset                           passes every run: the read data register is loaded again on the next
                                                request before the ring node takes it
window gate: start_event, join_event            caught by reset_core
window gate: extend_end                         passes every run, though the unit is not equal to revision 1 without
                                                it; the gate now opens on pulse_valid, which covers all three
window gate: reset                              passes every run; the gate check proves the unit equal without it,
                                                since every pulse out of IDLE loads the whole window
header gate: reset                              passes every run: every header field and the event base are loaded
                                                when an event opens, before any commit or rewind reads them
commit gate: reset                              caught by reset_core: EVENTS reads -7 against 0
commit gate: commit_finish                      caught by reset_core: the commit pointer never moves
write port gate: reset                          passes every run: write_enable_q is reset, so the held address and
                                                data reach no FIFO write
window gate: reset, with pulse_valid            passes every run, as with the former enable
link header gate: reset                         passes every run: head_held is reset, and the next header beats load
                                                the head registers before the head is offered
link word gates: every word                     caught by reset_core: no event block matches a pulse sent
link data gate: area_valid_q                    caught by reset_core
link data gate: reset                           passes every run, though a core reset during a drain would leave the
                                                last word on area_data, which the merge ORs into another link's words
=============================================== ==========================================================================

The four-state reset simulation of the RTL (checks/sim/reset_x.py --runs rtl) passes with the same figures as on revision 1: out_valid known from 1,078.2 ns, low through the second core reset, out_data zero while out_valid is low at all 229 captures.

Not run or not met:

- The lock check had no locked limits beside this checkout and reads N/A.
- make check-utilization fails on the new top netlist with the unchanged partition netlist: utilization is 51.74%, and the check also requires the fixed core to be no more than one row taller than 52% needs, which it now is by 4.80 um. Revision 1 gives 51.99% on the same netlists.
- Power was not measured here. From the traffic window's register activity, the gates hold about 1,975 flip-flops still in an average core_clk cycle that were clocked before, against 3,022 flip-flops of the top in that table, less the 43 gates that are clocked in every cycle.
- Gate-level simulation, scan shift, timing and the physical flow were not run.

The resolver's window gate did not go into the release 1.3 candidate. Its enable comes from the one-cycle join-or-abort compare, and the top's clock tree stage, run with the placed partition's views, read -1.584 ns at the gate and -0.879 ns on the window registers. The candidate (commit 551f52d) therefore keeps the resolver on core_clk and has 44 gates at the top: the 42 of this record without the resolver's, and the two gates of the ring head, which is the partition's ring node. The committed header words also stay behind the commit gate: a gate of their own proved equal to revision 1 but failed the reset_core run in the RTL simulation.
