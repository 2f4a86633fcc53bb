Release 1.3: make signoff of commit 97e53d3 from an empty build
================================================================

``make signoff SIGNOFF_RECORD=--record ALGENIB_CPUS=4-7 SIGNOFF_CPUS=8-14 SIGNOFF_JOBS=6 CHECK_CPUS=0-3 GATE_EQUIV_CPUS=0-3 SIM_CPUS=0-3`` ran on a fresh clone with an empty build/. The partition's flow (``make build/beam_channel/final.gds THREADS=6``, cores 4-7 and 12-14) ran first, at commit 7fbe90e, from 21:00 UTC. The clone was then brought to commit 97e53d3, whose partition flow inputs are byte-equal to 7fbe90e's, and make signoff ran from 22:17 to 00:21 UTC: it laid the top out from synthesis, ran ``signoff run`` on both levels and every own check with its negative case, and ended with "make signoff: every run and check passed". runs/signoff.csv is this run's.

The clone stood outside the project's folder until its partition run had ended, so that run reads its lock item as not applicable; it was then moved beside the lock, and the top's run and both release runs below passed the lock item.

Layouts
-------

The partition's final database and GDS are byte for byte those of runs signoff_full_8 to signoff_full_10, which were built at commit 03c7938. The top's stages from the tree onward are byte for byte those of the build of run signoff_full_10 after the ECO stage's setup step was added (7_cts.odb, 8_grt.odb, final.odb and final.gds compared). The top's ECO stage read::

    slow, capacitance times 1.12: setup -0.243 ns and 0 electrical violations before, 0 buffered nets,
    5 nets rerouted, router violations 0, setup 0.065 ns and 0 electrical violations after
    nets rerouted 0  router violations 0  antenna violations 0  hold fast before 0.052 ns after 0.052 ns

Sign-off
--------

::

    SIGNOFF PASS beam_channel: 28 passed (lock not applicable, see above)
    figures      power_mw 18.937 (clock 5.265, sequential 9.709, combinational 1.059, macro 2.904 mW)
                 setup +0.211 ns, hold +0.032 ns; IR VDD 0.086%, VSS 0.074%
                 mutants 30 of 30 (15 set aside by rule), control 19 of 20

    SIGNOFF PASS algenib: 30 passed
    figures      power_mw 128.04, core_power_mw 86.738 (at most 117.43; 62.8% of release 1.2's 138.155 mW)
    power        clock 3.344, sequential 4.735, combinational 0.860, macro 77.800, pad 41.303 mW
                 note: each beam_channel counts with the 18.94 mW of its own run
    slack        setup +0.311 ns at slow (u_top_registers.offset3[2] to g_link[3].u_link_receiver.pulse_time[39]),
                 hold +0.061 ns at fast (u_output_port.read_pointer_q[0] to the FIFO's B_ADDR[0])
    clocks       slew 98.533 ps at typical (at most 150)
    ir           drop/VDD 1.5232% (18.3 mV), drop/VSS 0.94967% (11.4 mV), at most 2
    mutants      all 27 of 30 (2 others proved equivalent), control 19 of 20
    make signoff: every run and check passed

``signoff run --release`` on this build beside the lock, each with its own --out (build/signoff_release/): beam_channel from 23:27 UTC, cores 4-7, SIGNOFF PASS with 30 passed; algenib from 23:33 UTC, cores 0-3 and later 4-11, SIGNOFF PASS with 31 passed, the same figures as above.

Own checks
----------

Each passed, and each negative case failed as it must:

==================== ==============================================================================
check                result
==================== ==============================================================================
flat timing          func setup +0.065 ns at slow, hold +0.018 ns at fast; shift setup +6.836 ns
clock insertion      4.310 ns at slow; skew 0.558 ns at slow, 0.221 ns at fast (at most 0.7 ns)
lane spread          0.592 ns at slow, 0.239 ns at fast (at most 0.8 ns)
output skew          0.815 ns at slow, 0.607 ns at fast (at most 1.0 ns)
utilization          51.98% on the frozen netlists; this RTL's netlists 52.31%
channels, pin grid   pass
scan shift, reset-x  pass
gate equivalence     pass, 10 of 10 gated units against revision 1 with the mends
power window         pass; power settings pass with the committed macro_mw
own bench            link rule, merge hold and merge room pass
==================== ==============================================================================

In the flat clock check the top's registers arrive from 3.869 to 4.310 ns and the partitions' from 3.752 to 4.281 ns at slow, where run signoff_full_9 read 3.917 to 4.502 ns and 3.756 to 4.349 ns.

Hand-off and checksums
----------------------

``make handoff HANDOFF_CPUS=4-11`` wrote every view of both levels and read each back (PASS for the spare lists, the pad order, the abstracts, the parasitics at three corners and the Liberty models, every output with an arc). Flat timing from the hand-off views alone read the same as the own check. ``make release-checksums RELEASE=1.3`` wrote eco/release_1_3.md5 on this build::

    ab8441855cf9fac0aa04ca78d8f050c7  beam_channel/final.odb
    31f74a99091e8cc3388e7c38921f718a  beam_channel/final.def
    750a5e1552db2cb475e667435792cb28  beam_channel/final.gds
    8c20ad84b327f7561e09dd383acdcc60  algenib/final.odb
    7f78556e77fdeeabf4e2151676407dc2  algenib/final.def
    15e6b4ed3a2d5382be14dad490174feb  algenib/final.gds

The first call stopped because the folder eco/ was not in the tree; the target now makes it.

.. image:: images/algenib_signoff_11.png
   :width: 900

The partition's picture is that of run signoff_full_8 (images/beam_channel_signoff_8.png), the same layout.
