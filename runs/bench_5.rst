Bench at the ring's fastest clock, over-long frames and lane reset timing
=========================================================================

Four of the seven survivors of bench_4 are caught now. The interface specification gained what the bench needed to see them, each from the design's documented behaviour and not from the mutants: the range of ring_clk that the crossings support (up to 100 MHz, from the slowest core side answer of 12 core_clk cycles against 11 ring_clk cycles), the outcome of a frame strobe held past 54 cycles, the lane clock edge at which a lane reset drops a record, and when a ring reset loses a write in flight. The bench drives each of them; no check was weakened, and neither the design nor the draw changed.

================================================= ======================================================================
survivor of bench_4                               now caught by
================================================= ======================================================================
ring node takes a request when not ready (top)    reset_ring: a ring reset in each cycle of a write to every hop at a
                                                  100 MHz ring clock, the write sent again where the reset lost it, and
                                                  every hop read back
ring node's request toggle pulses (top)           ringload: register traffic at a 100 MHz ring clock; a hop that refuses
                                                  its write in 40 batches in a row fails the run
ring output counter never saturating (partition)  ringload: frame strobes of 80 and 96 cycles, one with no target and one
                                                  a read of hop 2, must return bit for bit as the specification gives
lane reset synchronizer bypassed in every channel reset_lane: lane_rst_n first sampled from two edges before to one edge
(partition)                                       after word 63 of a record on every lane; RECORDS must count the record
                                                  only when word 63 came before edge 0, and CRC_ERRORS must not move
================================================= ======================================================================

The run: ``signoff run signoff/algenib.toml --only function -j 3`` and ``signoff run signoff/beam_channel.toml --only bench,mutants -j 3`` on commit ae79812, each into a folder of its own outside the repository. The top's gatesim item failed there because that build held no netlist; it runs in the full sign-off. From their logs and report.json::

    top        bench 20 of 20 items, 12 runs, cycles_per_record 144 (68 s)
               coverage: lines 100% (1,341 of 1,341), branches 98.97% (574 of 580) (71 s)
               mutants: all 29 of 30 (96.7%, one more proved equivalent), control 19 of 20 (95%) (491 s)
    partition  bench 17 of 17 items, through the top's bench (46 s)
               mutants: all 30 of 30 (100%, 15 set aside by rule and redrawn), control 19 of 20 (95%) (319 s)

bench_4 read 29 of 30 and 17 of 20 at the top, 28 of 30 and 19 of 20 at the partition, with the same default draw on the same frozen RTL.

Three survivors remain, each listed as a weakness of the bench. The reasons below come from reading the RTL; these mutants were not simulated beyond signoff's own run:

- survivor 23 (top, all): the pulse buffer's write clock inverted at pin A_CLK of u_channel1's SRAM. Port A only writes, from registers that are stable at the falling edge as at the rising one, and the core side reads a slot only a cycle or more after its commit, so the stored words are the same.
- survivor 102 (top, control): ring_node.v line 284, core_ready no longer waiting for ring_ack_sync to fall. After a core reset, ring_ack_sync stays high for a few cycles after core_hold falls; with the mutant a request toggle left from before the reset can be taken in that window, and the request is then carried out again once the window ends, since request_seen is held at 0 through it. The repeated request is the last one that the ring side latched: a write writes the same value again, and a read has no side effect. A frame sent in the window can come back with accept 0, which the specification allows for a node that has just left reset; the host sends it again.
- survivor 100 (partition, control): doublet_splitter.v line 358, the second pulse's time updated outside the CLASSIFY state. Its inputs change only when the fit copies a record, while the fit is idle, so time2 holds the same value wherever it is read.

The interface specification now states that a write cut by a ring reset at n = 15h + 51 ring_clk cycles may or may not take effect, and the bench resends a lost write and reads every hop back.
