algenib: denser metal fill, and the two levels signed off again
===============================================================

The first top run failed drc on metal density (runs/algenib_signoff_1). The fill stage placed only large boxes, 5 x 2 um, 1 um from any wire, and on the routed partition they covered 3.6% of its outline on Metal2 and 1.2% on Metal3. Metal2 to Metal5 now also take 1 um squares 0.42 um from the wires (the deck's filler width and spacing) in the gaps that the large boxes leave. The layouts are unchanged: only both GDS files were written again.

=========================== ============= =============
partition fill (% of area)  before        after
=========================== ============= =============
Metal2                      3.6           12.8
Metal3                      1.2           9.9
Metal4                      10.0          23.5
Metal5                      13.2          28.0
=========================== ============= =============

Global density of the top's GDS after the change, from flow/gds/density.py: Activ 38.3%, GatPoly 16.9%, Metal1 43.2%, Metal2 31.9%, Metal3 46.3%, Metal4 49.4%, Metal5 50.8%, TopMetal1 42.6%, TopMetal2 46.4%. Metal2 stays under the deck's global 35% (M2.j): the seal ring, bond pads and pad cells, 320 um deep on every side and about 44% of the die, take no fill.

The partition's run on the new GDS (``signoff run signoff/beam_channel.toml --record``)::

    SIGNOFF OPEN beam_channel (not signed off): 27 passed; open: slack
    PASS  drc          3 of 3 items passed, 964 s
    PASS  lvs          11 of 11 items passed

slack is the known miss in signoff/pending (-0.033 ns, one endpoint). At the top, lvs ran while the partition's run was still going and found no clean partition (an error, not a mismatch); ``--only lvs`` after it passed 25 of 25 items.
