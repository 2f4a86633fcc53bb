Hand-off corrections after release 1.1
======================================

Two gaps of the release 1.1 hand-off were closed on the build of run signoff_full_5, with the layout unchanged. The chip's Liberty models had no arcs for out_data, out_valid and scan_out[8], which leave on tx_clk, a clock that the chip divides from core_clk. The chip's SDC also lacked the partition's lane-crossing and lane_rst_n bounds, which the flat timing check added on its own.

Cause and fix
-------------

write_timing_model makes arcs only from clocks defined on a port. flow/handoff/chip_model.tcl now measures the outputs on tx_clk, and out_clk itself, from the rising edge of core_clk at its pin in the same session, and writes them as rising_edge arcs related to core_clk. The timing model notes give the generated clock and the hold multicycle that a host needs to time against the model. flow/handoff/read_liberty.tcl fails on any output without an arc, and ``make check-handoff-liberty-wrong`` removes the arcs of out_data[0] from the slow model to show it. The bounds moved from the flat timing check into constraints/algenib_flat_func.sdc and algenib_flat_shift.sdc, which the check, the hand-off copies and ``make handoff-timing`` all read.

The same change moved repeated code into shared files: the path searches of the skew checks and reports (checks/sta/skew_paths.tcl), the design reading of the read-backs (flow/handoff/read_common.tcl) and the model writing and verdict of the simulation checks (checks/sim/simtools.py). The top's synthesis now reruns on the content of its inputs. Rebuilt once that way, its netlist came out identical.

Runs
----

``make handoff`` ran on the signoff_full_5 build from 14:34 to 14:40 UTC on 24 December:

::

    slow: 0 outputs without a timing arc
    read build/handoff/algenib/algenib_slow.lib: cell algenib, 100 pins, every output with an arc
    PASS read_back liberty
    FAIL read_back: build/checks_handoff_liberty/algenib_slow.lib: no timing arc on out_data[0]   (check-handoff-liberty-wrong)
    read build/handoff/algenib/algenib_flat_func.sdc
    read build/handoff/algenib/algenib_flat_shift.sdc
    PASS read_back algenib

The typical and fast models read the same. ``make handoff-timing`` gave the figures of handoff_4 from the hand-off's own copies of the bounds (func setup +0.162 ns slow, hold +0.002 ns fast). The own checks that these files feed then ran on the same build, each with its negative case failing as it must:

============================ ================================================ =============================
check                        result                                           negative case
============================ ================================================ =============================
check-flat-timing            PASS, figures of signoff_full_5                  FAIL at a 20 ns slack limit
check-lane-spread            PASS, 0.497, 0.563, 0.590, 0.496 ns slow         FAIL at a 0.1 ns limit
check-output-skew            PASS, 0.813 ns slow, 0.606 ns fast               FAIL at a 0.1 ns limit
check-reset-x                PASS                                             FAIL on out_valid and out_clk
check-scan-shift             PASS                                             FAIL on the broken lane chain
============================ ================================================ =============================

The hand-off of the partition and the clock insertion and channel checks read none of the changed files and were not run again.
