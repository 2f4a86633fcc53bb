# lane1_data[2] and lane1_data[3] trade places, as a wrong pad list in the settings would place them
read_db $::env(DB)
set block [ord::get_db_block]
set first [$block findInst u_pad_lane1_data2.u_cell]
set second [$block findInst u_pad_lane1_data3.u_cell]
if {$first eq "NULL" || $second eq "NULL"} { error "no lane 1 data pads in $::env(DB)" }
set status [$first getPlacementStatus]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$location
$first setPlacementStatus $status
$second setPlacementStatus $status
write_db $::env(OUT)
