# txg_top timing ECO, second part: the detailed route of a round (ECO_NAME,
# set by make: eco, eco2), every net along the guides kept in the database
# (flow/common/reroute.tcl)
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/eco_route.tcl
source $::env(FLOW_DIR)/common/reroute.tcl
# Twelve threads, as in the routing stage, a fixed count, so that a run
# repeats exactly
set_thread_count 12

set build_dir $::env(TOP_BUILD)
set round $::env(ECO_NAME)
set output_dir $build_dir/${round}_route
file mkdir $output_dir

read_db $build_dir/$round/txg_top.odb
set_estimates
puts "ECO route: [destroy_wires_keep_guides [ord::get_db_block]] wires taken off"

set attempt [route_eco [ord::get_db_block] $output_dir/${round}_route.log $output_dir/drc.rpt]
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $output_dir/antenna.rpt
set report [open $output_dir/${round}_route.rpt w]
puts $report "attempts $attempt"
puts $report "router violations $violations"
close $report

write_db $output_dir/txg_top.odb
