# txg_part timing ECO, second part: the detailed route. Every signal and
# clock wire is taken off and the router routes every net again along the
# guides kept in the database: the detailed route's own for the nets that the
# ECO did not change, the incremental global route's for the rest. Run 13
# routed only the changed nets, and the router kept 610 markers beside the
# rails and the clock wires that it did not rip up.
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 12
read_db build/part/eco_placed.odb
source [file dirname [info script]]/layers.tcl

set block [ord::get_db_block]
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "ECO route: $destroyed wires taken off, $unguided nets with pins and no guide"
if {$unguided > 0} {
  error "ECO route: $unguided nets have no guide to route along"
}

set attempt [route_eco [ord::get_db_block] build/part/eco_route.log build/part/reports/eco_route_drc.rpt]
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $attempt attempts, $violations violations left"
set report [open build/part/reports/eco_route.txt w]
puts $report "attempts $attempt"
puts $report "router violations $violations"
close $report
write_db build/part/eco.odb
