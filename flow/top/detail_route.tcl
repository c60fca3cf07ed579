# txg_top detailed route
source $::env(FLOW_DIR)/top/corners.tcl
# Detailed routing runs on twelve threads, a fixed count, so that a run
# repeats exactly; it runs alone on the machine's 15 cores.
set_thread_count 12

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/detail_route
file mkdir $output_dir

read_db $build_dir/global_route/txg_top.odb
set_estimates

# The router takes its layers from set_routing_layers (M2 to M7). The
# violation report is written after every iteration.
detailed_route -output_drc $output_dir/drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $output_dir/antenna.rpt
set report [open $output_dir/detail_route.rpt w]
puts $report "router violations $violations"
close $report

write_db $output_dir/txg_top.odb
