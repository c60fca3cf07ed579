# txg_part timing ECO, second part: the detailed route of a round (ECO_NAME).
# Every signal and clock wire is taken off and the router routes every net
# again along the guides kept in the database: the detailed route's own for
# the nets that the ECO did not change, the incremental global route's for
# the rest (flow/common/reroute.tcl).
# With ECO_MARKERS (the marker report of the route before), the nets at those
# markers first get a new global route, so that the router does not start
# again from the guide on which it failed. A route of only the round's
# changed nets, with every other wire kept, stopped on DRT-1231 and then
# ended at 585 markers (run 24).
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/../common/reroute.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 12
set round $::env(ECO_NAME)
read_db build/part/${round}_placed.odb
source [file dirname [info script]]/layers.tcl
set block [ord::get_db_block]

# Marker nets, named in the report as "net:NAME" on each marker's sources line
proc marker_nets {report_file} {
  set nets [dict create]
  set stream [open $report_file]
  foreach line [split [read $stream] "\n"] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $stream
  return [dict keys $nets]
}

set renewed 0
if {[info exists ::env(ECO_MARKERS)]} {
  set marker_report $::env(ECO_MARKERS)
  if {![file exists $marker_report]} {
    error "ECO route: no marker report $marker_report"
  }
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -start_incremental
  foreach name [marker_nets $marker_report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: marker net $name not found"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    # A pin taken off and put back marks the net for the incremental global
    # route.
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    incr renewed
  }
  global_route -end_incremental
  puts "ECO route: $renewed marker nets routed again globally"
}
puts "ECO route: [destroy_wires_keep_guides $block] wires taken off"

set attempt [route_eco $block build/part/${round}_route.log build/part/reports/${round}_route_drc.rpt]
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $attempt attempts, $violations violations left"
set report [open build/part/reports/${round}_route.txt w]
puts $report "attempts $attempt"
if {[info exists ::env(ECO_MARKERS)]} {
  puts $report "marker nets routed again $renewed"
}
puts $report "router violations $violations"
close $report
write_db build/part/$round.odb
