# Every signal and clock wire taken off, for a detailed route of every net
# along the guides that the database keeps: an unchanged net's guide is the
# detailed route's own, a changed net's the incremental global route's. A
# router that routes only the changed nets among kept wires left 610 markers
# beside the rails and the clock wires that it would not rip up (the
# partition, run 13). A net with two pins or more and no guide stops the
# session, since the router would leave it open.
proc destroy_wires_keep_guides {block} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "reroute: [llength $unguided] nets have no guide to route along, [lrange $unguided 0 4] among them"
  }
  return $destroyed
}
