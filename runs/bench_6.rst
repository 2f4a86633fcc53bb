Revision 1 in the base RTL
==========================

Revision 1 was applied to rtl/, tb/, model/ and tests/cases/ at commit c8c70a3, in place of the patch that release 1.2 applied to a copy. tb/algenib_tb.sv and tests/cases/*.txt then equal the locked bench and cases, and ``signoff lock`` passed with 0 of 15 locked files missing or changed. The case generator run again (``python3 model/generate_cases.py --out`` a scratch folder) wrote all twelve cases equal to the committed ones, byte for byte.

The run: ``signoff run signoff/algenib.toml --only lock,design,bench,coverage,mutants -j 6`` and ``signoff run signoff/beam_channel.toml --only lock,design,bench,coverage,mutants -j 4``, each into a folder of its own outside the repository. From their logs and report.json::

    top        lock 3 of 3, design 14 of 14, bench 20 of 20 items (30 s), cycles_per_record 144
               coverage: lines 100% (1,342 of 1,342), branches 98.967% (575 of 581) (34 s)
               mutants: all 29 of 30 (one more proved equivalent), control 19 of 20 (306 s)
    partition  lock 3 of 3, design 14 of 14, bench 17 of 17 items through the top's bench (65 s)
               coverage: lines 100% (845 of 845), branches 99.737% (379 of 380)
               mutants: all 30 of 30 (15 set aside by rule and redrawn), control 19 of 20 (264 s)

The figures are those of bench_5 on the revision 0 RTL, one line and one branch more at the top. The three survivors are those of bench_5, with its reasons: survivor 23 (the pulse buffer's write clock inverted), survivor 102 (a ring node's core_ready ignoring the ring acknowledge) and survivor 100 at the partition (the second pulse's time updated outside the classify state).

The configuration algenib_rev1, the patch and the flow that rebuilt release 1.1 and patched it left main with this change. The checksum check's negative case was changed to take the checksums of the build at hand, so that it runs on any routed base, and was run on release 1.2's build: it failed on the top's DEF with one line added, as it must ("check-base rejected the changed base"). The mask comparison's negative case, run on the same build, failed on a moved Activ shape of the top and on a moved shape of the partition ("compare_masks rejected the moved Activ shape and the moved partition shape").
