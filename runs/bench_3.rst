Coverage and mutants
====================

signoff's coverage check on the twelve runs gave 100% of lines (1,309 of 1,309) and 98.2% of branches (559 of 569), against 90% for each. The branches not reached include the reset synchronizer's test-mode arm and two ring node else-arms.

The first mutant check could not start. On the RTL as Yosys reads it, every bench run failed, since Yosys writes a part-select target with a variable base as a shift by a negative amount and Verilator evaluates that wrongly in the written Verilog. The real netlist is not affected. The window loader's descriptor writes and the emitter's join writes now use fixed part-selects (the loader proved equal to the old one by a Yosys equivalence check).

The mutant check then caught 23 of 30 in the general draw (bar 26) and 17 of 20 in control logic (bar 14). The survivors showed behaviour that no run observed. The bench itself had a fault: the phase actions were forked calls of one automatic task, which share a frame in Verilator, so every action ran as the last of its phase and the lane resets inside phases never took effect. With that fixed and new phases added (a lane reset with pulses held and queued at a stalled top, more than four CRC errors per channel, a head waiting its full timeout with an odd smallest offset, timeouts with high commit-count bits, a test-mode phase with out_clk at the core rate and the bypassed reset), the check gave::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

============= ========== ==========
draw          before     after
============= ========== ==========
general       23 of 30   27 of 30
control       17 of 20   17 of 20
============= ========== ==========

The run took 465 s with three jobs. The bench's twelve runs take 17.5 s together. Three mutants survive in each draw:

- a commit-count bit of one slot of u_channel3 stuck at 0, which the phases aligned to the counter's bit 13 should reach and did not (not yet analysed);
- the lane-side reset synchronizer's test-mode bypass in u_channel3, since no lane reset is timed in test mode;
- the pulse buffer's write clock inverted, which changes nothing in a simulation without delays;
- in control logic, three ring node conditions that only back-to-back frames to a busy node would show.

At the partition, whose draw takes only beam_channel's modules and whose runs are the same twelve, the check took 286 s with three jobs::

    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its survivors, each a test still to write:

- bit 4 of the ring node's output counter stuck at 0 in its saturation test;
- the lane reset synchronizer's test-mode bypass stuck at 1 (no lane reset is timed against the synchronizer);
- bit 5 of CRC_ERRORS stuck at 0 (no channel sees 32 or more CRC errors in a run);
- the serial divider's running flag stuck at 1 in its done condition;
- in control logic, the splitter's CLASSIFY case match inverted in the second pulse's time.
