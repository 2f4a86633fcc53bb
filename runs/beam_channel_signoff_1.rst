beam_channel: first full sign-off run
=====================================

The partition was built from commit 7af357c through every stage to GDS: synthesis (19,527 cells), placement, clock trees, global routing (overflow 0, core_clk +0.069 ns on global-route parasitics), detailed routing with antenna repair (0 router and 0 antenna violations), the ECO stage and the GDS stage. ``signoff run signoff/beam_channel.toml`` then ran every check in both modes.

The ECO stage judged the routed block on extracted parasitics for the first time. It found setup -0.155 ns (port paths from core_rst_n and link_ready), hold -0.113 ns (pulse buffer SRAM inputs) and 10 electrical violations, and repaired them in two rounds that rerouted 635 and 76 nets: setup +0.103 ns, hold +0.035 ns at fast, 3 electrical violations left. Two faults of the earlier stages were found on the way: the route stage's summary had timed global-route estimates, because the extraction was never read back, and extraction in a session that routes again rewrites wires that the router then rejects (DRT-1010). Both are fixed in the stages.

From the run's report::

    figures: synth_cells=19525 die_area_um2=9.9958e+05 core_area_um2=9.8864e+05 cell_area_um2=5.0843e+05
             power_mw=15.276 period_ns=8.695 setup_slack_ns=0.075056 hold_slack_ns=-0.73957
    SIGNOFF FAIL beam_channel (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, slack,
             electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Passed: lock, design, size, structure, grid, placement, bench, parasitics, corners, constrained, clocks, sdc, exceptions, routing, macros, lvs, antenna, power (15.3 mW), ir, coverage, mutants, drc.

========== ===================================================================== ==========================================
check      finding                                                               action
========== ===================================================================== ==========================================
crossings  108 crossings with no [[crossing]] entry                              entries for the reset, Gray pointers, held
                                                                                 levels, toggles and held words
electrical port_buffers: 15 ports meet logic directly (lane inputs, resets,      a buffer at every switching port; the
           link_ready, ring inputs, scan_in[1])                                  capture band keeps it below the flops
electrical fanout 32 and 16 on three clock buffers the tree builder left         split into groups of eight after the tree
electrical capacitance 302 fF (300) on one net, 65.0 fF (64) on an SRAM output   20% margin on slew and capacitance from
                                                                                 global routing on
slack      output hold in shift mode -0.740 ns at fast, ring_node.read_shift[4]  the func constraints take the shift
           to scan_out[2] (3 of 25 endpoints)                                    mode's hold budget on scan_out
equiv, rtl scan_out and 3,856 registers' next states differ                      [[inserted]] for the stitched chains
gatesim    test=wrap from all ones on the synthesized netlist                    none: the case file was rewritten while
                                                                                 the run read it (see below)
record     no row in runs/signoff.csv                                            --record once the runs are clean
========== ===================================================================== ==========================================

The gatesim failure was traced in a copy of the run: the case generator rewrote tests/cases/wrap.txt in place while that one simulation was reading it, and the simulation read the first 30 blocks of 4,096 bytes from the old file and the rest from the new one. The same binary passes from all ones on the finished file. The generator now writes each case file whole and renames it.

Setup at sign-off (+0.075 ns) reads 0.028 ns below the ECO stage's, since sign-off's slow corner takes the extraction's capacitance times 1.12.
