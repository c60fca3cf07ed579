# txg_part detailed route
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 8
read_db build/part/global_route.odb
source [file dirname [info script]]/layers.tcl

detailed_route -output_drc build/part/reports/route_drc.rpt -verbose 1
check_antennas -report_file build/part/reports/antenna.txt

write_db build/part/detail_route.odb
