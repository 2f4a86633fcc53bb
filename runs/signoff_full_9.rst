Top fixes for clock slew and FIFO load: make signoff of commit 2d07c0f
=====================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CPUS=4-11 ALGENIB_CPUS=0-3`` ran at commit 2d07c0f on a fresh clone. The clone's build/ took the partition's stages and the workload trace of run signoff_full_8 by copy, since the partition's flow inputs are the same at both commits, and make rebuilt only the partition's GDS (its GDS steps follow file dates) and the whole top. The commit adds two changes to the top's flow after run signoff_full_8, and the partition's macro_mw from that run:

- each ring_clk sink over 300 um from its leaf's driver gets an sg13g2_buf_4 beside it (five on this top: the ring reset stages beside the partitions' ring pins)
- global route's repair_design keeps 20% from the slew and capacitance limits, as the partition's does
- the pulse buffer's macro_mw is 0.65289 mW and the template store's 0.93245 mW, written by the generator from run signoff_full_8's report

::

    SIGNOFF PASS beam_channel: 29 passed
    figures      power_mw 18.937 (macro 2.904 mW with the new macro_mw), setup +0.211 ns, hold +0.032 ns

    SIGNOFF FAIL algenib (not signed off): 29 passed; failed: electrical
    figures      power_mw 129.34, core_power_mw 86.645, setup_slack_ns +0.202, hold_slack_ns +0.058
    power        clock 3.300, sequential 4.712, combinational 0.833, macro 77.800, pad 42.696 mW
                 note: each beam_channel counts with the 18.94 mW of its own run
    clocks       passed; clock_slew_ps 112.987, clock_latency_ns 5.662, clock_skew_ns 1.551
    electrical   capacitance/func/slow_1p08V_125C: u_output_fifo.u_sram/B_DOUT[20] 67.34 fF (at most 64)
    ir           drop/VDD 1.5229% (18.3 mV), drop/VSS 0.97667% (11.7 mV)
    mutants      all 27 of 30 (2 others proved equivalent), control 19 of 20
    goals        4 of 4, core_power_mw 86.645 (at most 117.43), 62.7% of release 1.2's 138.155 mW

The clock slew miss is gone: the worst clock pin reads 112.987 ps at typical, where run signoff_full_8 read 174.98 ps at ring_reset_stage[4].

The FIFO's load miss stays. B_DOUT[20] drives 212 um of wire to a repair buffer (wire3778, sg13g2_buf_2). The flow's own extraction gives the net 60.5 fF (57.9 fF of wire), and sign-off's slow corner reads 67.34 fF against the SRAM pin's 64 fF. Global route's margin did not move it, so the repair at that stage does not see this pin's limit on its estimate; that was not investigated further. A buffer beside the SRAM pin in the top's ECO stage, judged on the scaled extraction as the partition's ECO stage judges, is the likely fix. It is not made.

Own checks that had finished when this record was written: check-scan-shift, check-reset-x, check-flat-timing (func setup +0.017 ns at slow, hold +0.018 ns at fast), check-lane-spread (0.591 ns at slow), check-output-skew (0.829 ns at slow, 0.611 ns at fast), check-channels and check-utilization pass, each negative case failing as it must; check-clock-insertion fails at 0.747 ns of skew at slow against 0.7 ns (insertion 4.502 ns), as in run signoff_full_8. The gate equivalence, power window, power settings, own bench and pin grid checks were still running. At this commit check-pin-grid still counted the kit's pad cells, which commit 3d4f841 leaves out, and the FIFO's committed macro_mw differs from run signoff_full_8's, so both are expected to fail here.

.. image:: images/algenib_signoff_9.png
   :width: 900
