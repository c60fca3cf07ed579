# txg_part timing ECO on the routed database, first part: slew, setup at SS
# and hold at SS and FF repaired on extracted parasitics, hold with delay
# cells at the load pins, then clock leaves split where their pins' slew is
# high.
# Only the new and changed cells move, and only their nets lose their wires
# and get a new global route; flow/part/eco_route.tcl routes them in detail.
# The flow's other stages repair at SS alone, where hold is easiest. A round
# (ECO_NAME, set by make: eco, eco2) starts from the detailed route or from
# the round before (ECO_FROM) and its extracted parasitics.
set open_fast_corner 1
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco_repair.tcl
source [file dirname [info script]]/../common/clock_split.tcl
set_thread_count 8

set from $::env(ECO_FROM)
set round $::env(ECO_NAME)
read_db build/part/$from.odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl

# One set of extraction rules serves both corners.
read_spef -corner ss build/part/$from.spef
read_spef -corner ff build/part/$from.spef
# Worst slacks and setup TNS under a heading, in the ECO's timing report
proc report_eco_timing {heading mode} {
  set report build/part/reports/${::round}_timing.txt
  set stream [open $report $mode]
  puts $stream $heading
  close $stream
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
}
report_eco_timing "before the ECO" w

set block [ord::get_db_block]

# The global router starts from the detailed route's guides, kept in the
# database, and routes again only the nets that the ECO changes. Every cell's
# master and place are kept, to find those nets.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set before_eco [cell_snapshot $block]

# Setup is repaired by sizing and threshold swaps alone, which keep every
# net's extracted wire; new nets would have none.
repair_design
file delete build/part/reports/${round}_slew_sizing.txt
# Drivers are sized against 300 ps, 20 ps inside the 320 ps limit at SS,
# since the route after the round moves the wires, and in as many rounds as
# it takes a driver to its largest drive and then a buffer at its far pins:
# run 24's third round sized 8 drivers in its three rounds, and the route
# after it left 8 pins at up to 346.6 ps behind drivers at their largest size.
set_max_transition 300 [current_design]
size_slew_drivers -rounds 8 -report build/part/reports/${round}_slew_sizing.txt
# Pin swaps are left out: they change a cell's nets without changing the cell.
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_eco_timing "after slew and setup repair" a
# A pin at the end of a long wire is taken too where it has 150 ps of setup
# slack: a scan hop, or a staging entry's tag flop behind its input port's
# hold cells. Each hold cell stands at its pin, so it drives no wire.
fix_hold_at_loads -margin 8 -slow_setup 150 -report build/part/reports/${round}_hold_fix.txt
# Clock leaves whose register pins see more than 55 ps of slew at SS (the
# sign-off limit is 60 ps at TT, which reads 5 to 10% below SS here), and
# branch nets whose wire takes more than 30 ps to a sink, are split by place
# (flow/common/clock_split.tcl). Only the first round (from the detailed
# route) splits, and only after the repairs above: a split net has no
# extracted wire in this session, so its sinks' clock reads early (the
# tag-table read clocks by 26 ps at SS, run 23), and a hold repair after it
# puts in thousands of cells that the route doesn't need. The next round
# repairs what the split changes, on its extracted wires.
if {$from eq "detail_route"} {
  set splits [split_clock_nets 55 30 build/part/reports/${round}_clock_split.txt]
  puts "ECO: $splits clock leaves split"
} else {
  puts "ECO: no clock leaf split in a round after the first"
}
global_connect
puts "ECO: [llength [changed_cells $block $before_eco]] cells new or changed,\
  [legalize_changed_cells $block $before_eco] others locked while they were legalized"
check_placement -verbose

report_eco_timing "after the ECO's repairs, before routing" a

# Run 11 routed every net again: the new route was 4% longer, and the write
# select nets came out with up to 812 ps of slew. Now the other nets keep
# their guides.
route_changed_nets $block $before_eco build/part/reports/${round}_congestion.rpt
write_guides build/part/reports/$round.guide
write_db build/part/${round}_placed.odb
