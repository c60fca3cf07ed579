# txg_part timing ECO on the routed database, first part: clock leaves split
# where their pins' slew is high, then slew, setup at SS and hold at SS and FF
# repaired on extracted parasitics, hold with delay cells at the load pins.
# Every net then loses its wire and gets a new global route;
# flow/part/eco_route.tcl routes them in detail.
# The flow's other stages repair at SS alone, where hold is easiest.
set open_fast_corner 1
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco_repair.tcl
source [file dirname [info script]]/../common/clock_split.tcl
set_thread_count 8

read_db build/part/detail_route.odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl

# One set of extraction rules serves both corners.
read_spef -corner ss build/part/detail_route.spef
read_spef -corner ff build/part/detail_route.spef
# Worst slacks and setup TNS under a heading, in the ECO's timing report
proc report_eco_timing {heading mode} {
  set report build/part/reports/eco_timing.txt
  set stream [open $report $mode]
  puts $stream $heading
  close $stream
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
}
report_eco_timing "before the ECO" w

set block [ord::get_db_block]

# Clock leaves whose register pins see more than 55 ps of slew at SS (the
# sign-off limit is 60 ps at TT, which reads 5 to 10% below SS here), and
# branch nets whose wire takes more than 30 ps to a sink, are split by place
# (flow/common/clock_split.tcl).
set splits [split_clock_nets 55 30 build/part/reports/eco_clock_split.txt]
puts "ECO: $splits clock leaves split"
global_connect

# Setup is repaired by sizing, threshold and pin swaps alone, which keep
# every net's extracted wire; new nets would have none.
repair_design
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_eco_timing "after slew and setup repair" a
fix_hold_at_loads -margin 8 -report build/part/reports/eco_hold_fix.txt
detailed_placement
check_placement -verbose

report_eco_timing "after the ECO's repairs, before routing" a

# Every net is routed again from a fresh global route, with the routing
# stage's settings: the global router, started incrementally on the routed
# database, had not finished after 55 minutes, where a whole global route of
# the partition takes under five (run 9).
puts "ECO: [destroy_signal_wires $block] nets to route again"
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file build/part/reports/eco_congestion.rpt \
  -allow_congestion -verbose
write_db build/part/eco_placed.odb
