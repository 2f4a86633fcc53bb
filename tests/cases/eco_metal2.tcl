read_db $::env(DB)
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set scale [$block getDbUnitsPerMicron]

# a 10 um Metal2 segment in free space in the top centre, on the first net whose terminals span it
set x [expr {round(3034.0 * $scale)}]
set bottom [expr {round(700.0 * $scale)}]
set top [expr {round(710.0 * $scale)}]
set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $bottom && [$box yMax] >= $top} {
    set chosen $net
    break
  }
}
if {$chosen == ""} {
  error "no net spans ($x, $bottom)"
}

set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $bottom
$encoder addPoint $x $top
$encoder end
puts "Metal2 segment ($x, $bottom) to ($x, $top) added to net [$chosen getName]"

write_db $::env(OUT)
