beam_channel placement with shared tie cells
============================================

repair_tie_fanout now gives each tie cell at most eight loads, the kit's fanout limit, instead of one. Nothing else changed.

===================== ============= ============ ==============
figure                one tie a pin eight a tie  change
===================== ============= ============ ==============
core_clk WNS (ns)     -0.078        -0.047       +0.031
core_clk TNS (ns)     -0.289        -0.149       +0.140
utilization           65.7%         65.6%
cells                 25,483        25,448
===================== ============= ============ ==============

The saving in area is small because the tie cells are small. Utilization stays just above the floorplan check's upper bound of 65%, so the check still fails on utilization. The partition keeps its outline, since the chip's height follows the 52% rule and the partitions take all of it. The excess is tracked as an open item.

The worst core_clk path runs from the correlator's broadcast tap register through a fanout tree to a lane multiplier::

    Startpoint: u_record_processor.u_correlator.tap[6]
    Endpoint: u_record_processor.u_correlator.lane[2].product_low[23]
     ...                                 8.035   data arrival time
                           -0.457    7.988   library setup time
                                    -0.047   slack (VIOLATED)

The figure is within the placed target of -0.43 ns. This run's database was replaced by the next run before its picture was drawn, so beam_channel_place_4 has the first picture of the placed partition.

Not checked in this run: hold repair, clock trees, global routing and congestion, IR drop.
