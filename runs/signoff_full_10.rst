Merge room mend, top laid out again: make signoff of commit 548ff84, stopped
============================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CPUS=8-11 SIGNOFF_JOBS=4 CHECK_CPUS=0-3 GATE_EQUIV_CPUS=0-3 SIM_CPUS=0-3 ALGENIB_CPUS=0-3`` ran at commit 548ff84. Its build took the partition's stages of run signoff_full_9 by copy, since the partition's RTL and flow are the same at both commits. The top was laid out from synthesis with the RTL of bc531b0, in which the resolver counts no idle time while the merge holds back a due head for a pending link, FIFO room or the record emitter. Three changes to the top's flow came with it:

- the tree stage balances core_clk with the partitions' middle 0.16 ns later (83bc389, the setting core_clk_partition_offset), the shift that routing gave in runs signoff_full_8 and signoff_full_9
- each clock gate whose registers still come over 0.05 ns before the ungated registers' middle gets buffers in front of its clock pin (b3140c9): 21 buffers, and the top's registers span 0.48 ns at the tree stage where the first layout of this RTL spanned 0.71 ns
- the ECO stage judges slew and capacitance at slow on the extraction times 1.12 and buffers what misses (4a0d1ba)

The first layout of this RTL, with the offset alone, was stopped in detailed routing once its tree stage read the top's registers over 0.71 ns. The tree stage of the layout here was built in a scratch folder with the script of b3140c9 and copied into the build with its content hash; the later stages ran in the build.

Stage figures of the top (the flow's own extraction)::

    9_route      setup slow +0.164 ns, hold slow +0.199 ns, router violations 0, antenna violations 0
                 core_clk clock slow: insertion 4.220 ns, spread 0.609 ns (partitions' views included)
    10_eco       electrical at slow, capacitance times 1.12: 0 violations before, 0 after
                 hold fast +0.052 ns, nothing repaired

Sign-off::

    SIGNOFF PASS beam_channel: 29 passed
    figures      power_mw 18.937, setup +0.211 ns, hold +0.032 ns (the layout of runs signoff_full_8 and 9)

    algenib, stopped after 26 groups had ended:
    slack        FAIL setup/func/slow_1p08V_125C: -0.00926 ns, u_top_registers.offset3[4]/Q to
                 g_link[3].u_link_receiver.pulse_time[39]/D; 2 of 6210 endpoints miss, by 0.01288 ns in all
    electrical   PASS 19 of 19 (the FIFO's B_DOUT[20] no longer misses)
    clocks       PASS 19 of 19
    lvs          PASS 24 of 24
    power        PASS 8 of 8; power_mw 128.04 in a power-only run of the same layout
    ir           PASS; VDD 1.52% (18.3 mV), VSS 0.95% (11.4 mV)
    every other group that ended passed; drc, mutants, gatesim, levels and goals had not ended

The failing path starts at an offset register, whose output drove a fanout buffer (sg13g2_buf_1) with 130 fF and a slew of 0.82 ns, and ends at the MSB of link receiver 3's corrected time. The flow's routed stage read +0.164 ns on its plain extraction, and its ECO stage judged hold alone at fast, so no stage timed setup on the capacitance that sign-off's slow corner uses. The run was stopped there, before the own checks. Commit 97e53d3 adds setup repair by sizing to the ECO stage's step at slow (flow/algenib/eco_slow.tcl): on this routed top it read -0.243 ns on the scaled extraction, resized two cells, rerouted five nets with no router violation and read +0.065 ns after. Run signoff_full_11 is the layout with that step.

The FIFO's macro_mw of commit 548ff84 (1.31740 mW) came from a power-only sign-off run of this layout on the workload trace of the mended RTL, and the same run of the layout with the setup step gave the same value.

.. image:: images/algenib_signoff_10.png
   :width: 900
