Bench against the surviving mutants
===================================

Five survivors of bench_3 and of the first full runs are caught now, by new stimulus and stronger checks, written from the interface specification; no check was weakened and neither the design nor the draw changed. The bench's simulated time grew from about 13 s to 13.6 s.

============================================ ========================================================================
survivor                                     now caught by
============================================ ========================================================================
a commit-stamp bit of slot 5, u_channel3     wrap: one beam's records wait 310 to 450 cycles for their timeouts, so
                                             stamps are read late across the upper half of the counter's turn
lane reset synchronizer bypassed, u_channel3 reset_lane: the reset changes between lane clock edges, and all four
                                             channels' RECORDS, CRC_ERRORS and FULL_DROPS must rise alike
CRC_ERRORS bit 5 (partition)                 errors: 100 framing errors a lane, counts read back exactly
divider done without running (partition)     reset_core: a core reset in each cycle of the division after doublets
============================================ ========================================================================

From signoff's bench, coverage and mutant checks (build with three jobs; 8 min 20 s at the top, 4 min 32 s at the partition)::

    top        bench 12 of 12 runs, cycles_per_record 144.00; lines 100%, branches 98.6%
               mutants: all 29 of 30 (96.7%), control 17 of 20 (85%)
    partition  mutants: all 28 of 30 (93.3%), control 19 of 20 (95%)

Seven survivors remain. Each was analysed in a scratch copy; none changes what the pins show under stimulus that the interface specification allows:

- the pulse buffer's write clock inverted (u_channel1): the port only writes, from registers that are stable at the falling edge, and the core reads a slot only a cycle or more after its commit;
- three ring node conditions (take when not ready, a request toggle that pulses, core ready ignoring the ring acknowledge): they show only with the ring clock near the core clock, ten times the specified 10 MHz, or as a repeated idempotent request after a ring reset;
- the ring output counter never saturating (partition): only a frame strobe held for 64 cycles shows it, and frames are 54 cycles;
- the lane reset synchronizer bypassed in every channel at once (partition): it moves the lane reset by two lane cycles everywhere, and the specification gives that reset no cycle-level timing;
- the second pulse's time updated outside the classify state (partition): its inputs change only on a copy, when the fit is idle, so the value is the same wherever it is used.

They stay listed as weaknesses of the bench. The interface specification leaves open whether a register write that a ring reset cuts takes effect; the bench accepts either.
