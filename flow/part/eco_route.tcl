# txg_part timing ECO, second part: detailed routing of the nets that the
# ECO left without wires
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 8
read_db build/part/eco_placed.odb
source [file dirname [info script]]/layers.tcl

set attempt [route_eco [ord::get_db_block] build/part/eco_route.log build/part/reports/eco_route_drc.rpt]
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $attempt attempts, $violations violations left"
set report [open build/part/reports/eco_route.txt w]
puts $report "attempts $attempt"
puts $report "router violations $violations"
close $report
write_db build/part/eco.odb
