The top's core ring 5 um apart for the kit's rule TM2.bR: make signoff of bfc8783 from an empty build, the top's run again at 928652a
=====================================================================================================================================

Release 1.3's top GDS breaks the kit's recommended rule TM2.bR twice: 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (3240.00, 346.88) and (3240.00, 1346.56) in algenib. Both are the gap between the core ring's two TopMetal2 sides, which are 10 um wide and run the die's width 4 um apart. Commit bfc8783 sets the ring's spacing to 5 um (ring_spacing in flow/algenib/settings.tcl); the ring's TopMetal1 sides move with it. Commit b3e302e adds make check-wide-space, which reads the rule on the top's GDS.

Build
-----

The partition's flow (``make build/beam_channel/final.gds THREADS=6``, cores 4-7 and 12-14) ran from an empty build/ from 16:04 UTC, with the top's synthesis beside it on cores 0-3. ``make signoff SIGNOFF_RECORD=--record ALGENIB_CPUS=4-7 SIGNOFF_CPUS=8-14 SIGNOFF_JOBS=6 CHECK_CPUS=0-3 GATE_EQUIV_CPUS=0-3 SIM_CPUS=0-3`` then ran at commit bfc8783 from 16:52 to 19:25 UTC. It laid out the top from its floorplan, ran ``signoff run`` on both levels and every own check with its negative case, and ended with one failure: check-power-settings, for which the generator gave the output FIFO's macro_mw as 1.31742 mW where signoff/power_algenib.toml held 1.31740. The figure is the FIFO's counted access power less the sign-off power report's own figure for it, and that figure follows the FIFO's routed input wires. Commit 928652a holds the file that make power-settings wrote from this build, and adds check-wide-space to the list that make signoff's summary reads; that list had left the check out. The top's sign-off run (``make signoff-top SIGNOFF_RECORD=--record``) and check-power-settings with its negative case then ran again at 928652a on the same layout, and flow/signoff_summary.py read every status of the build and printed "make signoff: every run and check passed".

The partition's final database, DEF and GDS are byte for byte those of release 1.3 (the checksums in eco/release_1_3.md5). The top's power grid log and that of commit c0b43de, built in a scratch folder, differ only in their INFO lines. The top's stage figures (the flow's own extraction)::

    8_grt        overflow 0; setup slow +0.111 ns
    9_route      setup slow +0.246 ns, hold slow +0.195 ns, router violations 0, antenna violations 0
                 core_clk clock slow: insertion 4.216 ns, spread 0.609 ns
    10_eco       slow, capacitance times 1.12: setup -0.166 ns and 0 electrical violations before,
                 0 buffered nets, 5 nets rerouted, router violations 0, setup 0.107 ns after
                 hold fast +0.050 ns, nothing repaired

The kit's rule
--------------

check-wide-space on the top's final GDS, which holds the partitions' cells::

    215 merged shapes on 134/0 below algenib, 203 parts wider than 5.0 um, 0 spaces below 5.0 um over more than 50.0 um
    PASS wide space: TM2.bR 0 markers

The same script on the power grid of commit c0b43de, which has release 1.3's flow, built to that stage in a scratch folder and streamed from its database's DEF with KLayout (no cell layouts and no seal ring), reads the two markers of release 1.3::

    186 merged shapes on 134/0 below algenib, 182 parts wider than 5.0 um, 2 spaces below 5.0 um over more than 50.0 um
      TM2.bR at (3240.00, 346.88): space 4.000 um over 5794.00 um
      TM2.bR at (3240.00, 1346.56): space 4.000 um over 5794.00 um
    FAIL wide space: 2 markers of TM2.bR in algenib

and on this build's power grid, streamed the same way, 0 markers. Its negative case, a layout of five pairs of lines, fails on the two pairs that break the rule and passes the three that keep it. In a probe on that layout, the kit's KLayout deck (run_drc.py, table topmetal2) found no TM2.bR marker at all, since it reads the rule as the separation between TopMetal2 and the wide parts of the same layer, and two wide lines lie on both.

Sign-off
--------

::

    SIGNOFF PASS beam_channel: 29 passed
    figures      power_mw 18.937, setup +0.211 ns, hold +0.032 ns, IR VDD 0.086%

    SIGNOFF PASS algenib: 30 passed                                  (at 928652a)
    figures      core_power_mw 86.739 (at most 117.43), power_mw 128.04
    slack        setup +0.354 ns at slow, hold +0.062 ns at fast
    clocks       slew 98.533 ps at typical (at most 150)
    ir           drop/VDD 1.5224% (18.3 mV), drop/VSS 0.94975% (11.4 mV), at most 2
    drc          3 of 3; 1307 markers not counted, where a bond pad meets its I/O cell (Pad.fR)
    mutants      the four survivors of release 1.3 (rtl/channel_registers.v:41, rtl/top_registers.v:90,
                 rtl/pulse_buffer.v:13, rtl/ring_node.v:296)

``signoff run --release`` on this build beside the lock, each with its own --out (build/signoff_release/): beam_channel, SIGNOFF PASS with 30 passed; algenib at 928652a, SIGNOFF PASS with 31 passed and the same figures.

The first top run at bfc8783, with macro_mw 1.31740, read the same setup, hold, IR and slew, and core power 86.739 mW.

Own checks
----------

Each passed, and each negative case failed as it must:

==================== ==============================================================================
check                result
==================== ==============================================================================
wide space           0 markers of TM2.bR on the top's GDS
flat timing          func setup +0.107 ns at slow, hold +0.018 ns at fast; shift setup +6.836 ns
clock insertion      4.306 ns at slow; skew 0.558 ns at slow, 0.221 ns at fast (at most 0.7 ns)
lane spread          0.592 ns at slow, 0.239 ns at fast (at most 0.8 ns)
output skew          0.828 ns at slow, 0.611 ns at fast (at most 1.0 ns)
utilization          51.98% on the frozen netlists; this RTL's netlists 52.31%
channels, pin grid   pass
scan shift, reset-x  pass
gate equivalence     pass, 10 of 10 gated units against revision 1 with the mends
power window         pass; power settings pass at 928652a, fail at bfc8783 as above
own bench            link rule, merge hold and merge room pass
==================== ==============================================================================

Not run on this layout: make handoff, make release-checksums and make antenna-strict. The layout is not a release.

.. image:: images/algenib_signoff_12.png
   :width: 900

The picture is drawn from the top's final DEF by flow/algenib/picture.py. At its scale the ring's 1 um change does not show.
