beam_channel: link_ready budget, shared tie cells and the ECO's correlation
==========================================================================

The partition's only miss in runs/signoff_full_1 was link_ready into the link sender's link_data[5], -0.077 ns at slow. Every setup path from that port paid for a 0.74 ns hold delay cell (hold7245, sg13g2_dlygate4sd3_1) that hold repair had put on the port. The port's minimum budget was -0.2 ns against the partition's mean register latency, and the capture registers of the sender stand up to 0.12 ns above that mean at fast, so link_valid needed the delay and the repair put it ahead of the port buffer, where every fanout of the port shares it. The fanout behind the port was driven by three sg13g2_buf_1, which repair_design uses for the kit's fanout limit of 8 and which setup repair never sized, since the path met timing in every estimate before extraction.

The budget left out the launching register. link_ready and core_rst_n leave top registers (sg13g2_sdfrbpq), whose clock to output is at least 0.20 ns at fast, so with the shortest top wire (0.1 ns) and half the skew target (0.35 ns) the earliest change is -0.05 ns. The flat timing of signoff_full_1 shows link_ready at each partition pin 0.28 to 0.56 ns after that partition's mean register arrival at fast, and hold through the port met by 0.78 ns or more with the delay cell in. The budget is now -0.05 ns in both modes' constraints and in the port limits of signoff/beam_channel.toml. The top times the pin against the partition's Liberty view, which carries the partition's own hold requirement, so no margin moves out of sight.

The same run showed that repair_tie_fanout ignores -max_fanout: the floorplan's log reads 4,312 sg13g2_tiehi and 270 sg13g2_tielo inserted, one for each tied pin. flow/tie_share.tcl merges the ties of each 40 um square into cells of at most eight loads once the loads are placed, at both levels.

The run is a full partition flow from synthesis on the constraints and scripts of commit 9da6666 before the margins moved to the settings and the repeated flow code moved into procs (neither changes a command), followed by ``signoff run`` into a build of its own.

From the logs::

    5_gplace  tie cells sg13g2_tiehi: 4312 merged into 772, at most 8 loads each
              tie cells sg13g2_tielo: 270 merged into 36, at most 8 loads each
    10_eco    routed: setup -0.112 ns, hold fast -0.021 ns, hold slow -0.014 ns, electrical violations 2
              after eco round 1: setup -0.170 ns, hold fast 0.017 ns, hold slow 0.153 ns, electrical violations 0
              after eco round 2: setup 0.050 ns, hold fast 0.033 ns, hold slow 0.154 ns, electrical violations 0
    signoff   PASS  slack  30 of 31 items passed (the one failure: the pending row for the old miss, now removed)
              setup_slack_ns=0.027016 hold_slack_ns=0.042045

================================ ======================= ===========================
figure                           signoff_full_1          this run
================================ ======================= ===========================
7_cts setup, slow                +0.369 ns               +0.369 ns
8_grt setup, slow                +0.059 ns               +0.073 ns
9_route setup, slow              +0.008 ns               -0.112 ns
ECO stage setup, slow            -0.020 ns               +0.050 ns
signoff setup, slow              -0.077 ns               +0.027 ns
signoff hold, fast               +0.031 ns               +0.042 ns
placed cells                     27,822                  24,001
tie cells                        4,582                   808
hold cells                       324                     303
cell area                        508,242 um²             480,400 um²
================================ ======================= ===========================

The link sender's paths left the ten worst endpoints. The routed database missed instead on core_rst_n into u_ring_node.request_addr[4] (-0.112 ns), where an sg13g2_nor2_2 drove 0.089 pF at a 0.59 ns slew, and the ECO stage sized it. Its first round then read -0.170 ns on the window loader's paths, which its own figure had put at +0.16 ns, because that round also added six hold buffers whose new nets it timed on wire load models. The second round sized one more cell and ended at +0.050 ns.

Each round now prints, for its ten worst endpoints, its own figure against the extraction that follows. In round 2 the repair's figure was 0.035 ns above the extraction on every one of them, and signoff's slow corner read between 0.040 ns below and 0.074 ns above the stage's final figure::

    endpoint                                        stage  signoff    shift
    u_record_processor.u_loader.load_word[2]        0.050    0.101   +0.051
    u_record_processor.u_loader.area_word[5]        0.054    0.109   +0.055
    u_ring_node.request_addr[4]                     0.067    0.027   -0.040
    u_record_processor.u_loader.load_word[4]        0.083    0.139   +0.056
    u_record_processor.u_loader.bank_ready[0]       0.111    0.122   +0.011

In signoff_full_1 the same comparison read -0.004 to -0.057 ns (link_data[5]: -0.020 in the stage, -0.077 in signoff). The ECO's setup target is now 0.04 ns, the largest shift below the stage seen on these endpoints, and its setup repair only sizes. Timing the changed nets on global routes instead was tried on the routed database of signoff_full_1 (a full global_route, estimate_parasitics -global_routing and the extraction read over it): insert_buffer then stopped the legalizer with a floating point exception (dpl::Opendp::pointOffMacro), and with the port buffers inserted first, repair_design stopped on RSZ-0074 (net _04554_, "found route to 1 pins, expected 2"). With -placement estimates, reading the extraction over them stops on EST-0104. These stay as the reasons why new nets are timed on wire load models.

Growth over the 19,522 synthesized cells is 4,479 cells: 2,228 fanout and slew buffers (1,987 of them sg13g2_buf_1, from repair_design's fanout repair to the kit's limit of 8), 948 clock tree buffers, 808 tie cells, 303 hold cells and 192 others. The hold cells are all sg13g2_dlygate4sd3_1, and the one on link_ready is gone. The fanout limit comes from the kit's Liberty and is not a setting of this flow, so those buffers stay.

Not checked here: the top against this partition, which follows in the clean make signoff run.
