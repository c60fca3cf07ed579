# txg_part timing ECO, second part: the detailed route of a round (ECO_NAME).
# Every signal and clock wire is taken off and the router routes every net
# again along the guides kept in the database: the detailed route's own for
# the nets that the ECO did not change, the incremental global route's for
# the rest (flow/common/reroute.tcl).
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/../common/reroute.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 12
set round $::env(ECO_NAME)
read_db build/part/${round}_placed.odb
source [file dirname [info script]]/layers.tcl

puts "ECO route: [destroy_wires_keep_guides [ord::get_db_block]] wires taken off"

set attempt [route_eco [ord::get_db_block] build/part/${round}_route.log build/part/reports/${round}_route_drc.rpt]
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $attempt attempts, $violations violations left"
set report [open build/part/reports/${round}_route.txt w]
puts $report "attempts $attempt"
puts $report "router violations $violations"
close $report
write_db build/part/$round.odb
