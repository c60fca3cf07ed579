# txg_top global route, judged for overflow, then repair on the routed estimates
source $::env(FLOW_DIR)/top/corners.tcl

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/global_route
file mkdir $output_dir

read_db $build_dir/cts/txg_top.odb
set_dont_use_cells
read_constraints
set_estimates
source $::env(FLOW_DIR)/top/stage_report.tcl
source $::env(FLOW_DIR)/top/fences.tcl
source $::env(FLOW_DIR)/top/partition_latency.tcl

# The router writes the congestion report only where it overflows. Then the
# database is kept for a look, and the flow stops before detailed routing.
# The platform's own reduction of the routing layers' capacity where cell
# pins take tracks (M2 to M5), as in the partition: the router's estimate
# otherwise counts tracks that the cells' pins use. M6 and M7 keep their
# capacity; with 0.25 there too, 52 gcells of M7 overflowed beside the north
# edge's pins above the north-east partition (run 9).
set_global_routing_layer_adjustment M2-M5 0.25
proc route_or_stop {report} {
  file delete $report
  global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
  if {[file exists $report] && [file size $report] > 0} {
    write_db $::output_dir/congested.odb
    error "global route overflows, see $report"
  }
}
route_or_stop $output_dir/congestion.rpt
report_stage routed -global_routing

# Repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_percent
move_into_rows
join_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $output_dir/congestion_incremental.rpt
report_stage repaired -global_routing
# The spine's registers on the routed estimates, to set beside the partition
# pins' arrivals below: the tree stage balances the two on placement
# estimates, which read a partition pin 30 ps later than global route does.
report_register_latency $output_dir/registers.rpt

report_corners $output_dir/corners.rpt

# ASAP7's technology LEF has no antenna rules and the platform no diode
# cell, so the check is kept and the repair has nothing to do.
check_antennas -report_file $output_dir/antenna.rpt

write_guides $output_dir/txg_top.guide
write_db $output_dir/txg_top.odb
