Bench after the merge speed-up
==============================

The throughput miss of bench_1 had two causes. In the top, the merge handled one pulse at a time and took 47 core cycles for each. Behind that, the channel's splitter leaves its link idle for 22 cycles after a pulse's last area beat before it offers the next pulse, and the top could release a head only after the released link's next header had arrived, since all four links must hold a head or the empty link's link_pending blocks a timeout. Each release therefore cost at least 16 + 22 + 5 beats and two cycles, about 46 cycles.

Each link receiver now takes the next header right after a release and holds up to 13 area beats of its head while the head waits, so the channel can fit its next record meanwhile. The merge chooses its winner and copies the head in registered stages. The merge, resolver and emitter now take 20 core cycles a pulse, 80 for a four-beam event, and the output port's 144 cycles set the rate.

The bench computed the figure with the nominal period, while its clock's half period is rounded to the 1 ps step (8.696 ns), which gave 144.02 for events exactly 144 simulated cycles apart. It now divides by the simulated period and judges the figure as printed, to two decimals.

============ ============ ===========
run          bench_1      bench_2
============ ============ ===========
throughput   188.02       144.00
workload     FAIL         PASS
reset_ring   FAIL         PASS
others (9)   PASS         PASS
============ ============ ===========

From signoff's bench check (all twelve runs in 14 s)::

    PASS  bench        20 of 20 items passed, 14 s
    figures: bench_cycles_per_record=144

The figure meets the specification's limit of 144 with no margin, since the output port needs exactly 72 tx_clk beats, 144 core cycles, for a four-beam event.
