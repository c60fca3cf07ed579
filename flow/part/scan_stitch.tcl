# txg_part scan chains, stitched by location after global placement
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan_nets.tcl
read_db build/part/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partition has one clock, so every scan flop can go on any chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
# Chains longer than the limit are still stitched, so that the flow goes on,
# and the floorplan check fails on them.
if {$length > $scan_chain_limit} {
  puts "WARNING: $count scan flops need chains of $length, more than $scan_chain_limit"
}

# One serpentine over the outline in strips of 5.4 um, west to east on even
# strips and back on odd ones, cut into equal chains from south to north.
set strip [expr {round(5.4 * $dbu)}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set last [expr {[llength $members] - 1}]
  while {[drives_port [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_undriven $tied
  puts "chain $chain: [llength $members] flops"
}

write_db build/part/stitch.odb
