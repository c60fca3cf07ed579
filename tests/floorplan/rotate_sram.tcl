# Bad input for the floorplan check: the placed design with one SRAM turned
# over, its pins then facing east
read_db build/part/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set west [[$inst getBBox] xMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $west - [[$inst getBBox] xMin]}] $y
    $inst setPlacementStatus $status
    break
  }
}
file mkdir build/part/bad
write_db build/part/bad/rotated.odb
