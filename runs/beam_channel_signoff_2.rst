beam_channel: second full sign-off run, recorded
================================================

The partition was rebuilt from commit 5f88229 with the fixes that the first run called for (runs/beam_channel_signoff_1): a buffer at every switching port, clock nets split to a fanout of eight, repair 20% inside the slew and capacitance limits, the shift mode's hold budget on the scan outputs in func mode, the crossings and the inserted scan listed, and net names kept apart from instance names. ``signoff run signoff/beam_channel.toml --record`` wrote the first row of runs/signoff.csv.

Stages (THREADS = 6):

=========== ================== ================= ================= ============================================
stage       core_clk WNS (ns)  hold fast (ns)    cells             notes
=========== ================== ================= ================= ============================================
6_place     -0.037             (ideal clocks)    25,590            utilization 66.1%
8_grt       +0.047             +0.030            27,721            overflow 0, global-route parasitics
9_route     +0.002             -0.060            27,806            extracted; 0 router and 0 antenna violations
final (ECO) +0.005             +0.025            27,837            two rounds: 671 nets rerouted, then none
=========== ================== ================= ================= ============================================

The ECO stage buffered scan_in[1] and one more port that met logic after stitching, repaired hold and the electrical limits and renamed 7 nets that shared a name with their buffer. A second round found nothing to change on the one setup endpoint below 0.03 ns and stopped.

From the run's report::

    PASS lock, design, size, structure, placement, crossings, antenna, grid, equiv, routing, lvs, electrical,
         parasitics, corners, coverage, macros, constrained, clocks, exceptions, sdc, bench, power, ir, gatesim,
         rtl, drc, mutants
    FAIL  slack        29 of 30 items passed
          fail setup/func/slow_1p08V_125C: -0.033289 ns (at least 0), u_pulse_buffer.u_sram/B_DOUT[10] to
          u_record_processor.u_loader.bank[1].samples[506]/D; 1 of 8583 endpoints miss, by 0.03329 ns in all
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL beam_channel (not signed off): 27 passed; failed: slack

Figures: power 15.31 mW on the workload (clock 6.30 mW), static IR drop 0.10% (1.23 mV), wire length 1.25 m, 183,888 vias, utilization 69.8%, 0 DRC violations, hold +0.036 ns, branch coverage of the partition's RTL 99.2%.

The miss is one path: the pulse buffer SRAM's read data through a mux into a window loader register. The SRAM's clock-to-output is 6.79 ns at slow, and the tree builder balanced its clock pin with 12 delay buffers, 2.34 ns after the pad. Sign-off reads 0.038 ns less slack than the ECO stage, since its slow corner takes the extraction's capacitance times 1.12. It stays in signoff/pending; the cures are a register on the SRAM's read data or an earlier clock at the SRAM, and both need a new run through the whole flow.

.. image:: images/beam_channel_signoff_2.png
   :width: 600
