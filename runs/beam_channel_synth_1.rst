beam_channel first synthesis
============================

The first synthesis of the full partition RTL decided MAC_LANES. The partition was synthesized with the flow's Yosys script at the slow corner (flow/synth.tcl, Kogge-Stone carry map, SRAMs as black boxes), once with the RTL default of four lanes and once with eight lanes in a scratch run that overrode the parameter.

============ ======== ======= ======================
MAC_LANES    cells    flops   cell area (um²)
============ ======== ======= ======================
4            19,457   4,151   362,093
8            26,858   4,556   454,000 (rounded)
============ ======== ======= ======================

Four lanes come nearest the planned 17,000 cells and meet the 144-cycle record time, so MAC_LANES stays at 4. The count includes two tie cells. The floorplan stage later adds tie copies (one per eight constant pins) and scan replacement enlarges every flop.

From the Yosys statistics of the four-lane run::

    19457 3.62E+05 cells
    Chip area for module '\beam_channel': 362092.588200
      of which used for sequential elements: 203352.508800 (56.16%)

The eight-lane figure comes from a scratch run whose log was not kept. The top level's first synthesis gave 12,226 cells (12,107 standard cells) on the RTL of that time, and 12,121 on the RTL as first committed.
