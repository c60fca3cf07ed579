# The opening of a partition ECO round's session. The calling script sets
# from (the database that the round starts from, build/part/$from.odb), round
# (the round's name) and eco_threads. The session has the slow and fast
# corners, the functional constraints with propagated clocks and scan shift
# free, the extracted parasitics of the starting database at both corners
# (one set of extraction rules serves both), and the round's report
# (build/part/reports/${round}_fixes.txt), to which report_round_timing
# writes the worst slacks after a full update of the timer.
set open_fast_corner 1
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco_repair.tcl
set_thread_count $eco_threads

read_db build/part/$from.odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl
read_spef -corner ss build/part/$from.spef
read_spef -corner ff build/part/$from.spef
set block [ord::get_db_block]

set report [open build/part/reports/${round}_fixes.txt w]
# A session's incremental update after hold cells and legalization has read
# setup near -1,070 ps where a new session on the same database and
# parasitics reads the design's true figure, so each report first updates
# the timer in full.
proc report_round_timing {heading} {
  sta::find_timing -full_update
  puts $::report "$heading: setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
    hold [format %.2f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps,\
    [sta::max_slew_violation_count] pins over the slew limit"
  flush $::report
}
report_round_timing "before the round"

# The global router starts from the detailed route's guides, kept in the
# database, and routes again only the nets that the round changes. Every
# cell's master and place are kept, to find those nets.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set before_eco [cell_snapshot $block]

# The round's new and changed cells legalized, with every other cell locked,
# and their nets given a new global route; the other nets keep their guides
# (run 11 routed every net again: the new route was 4% longer, and the write
# select nets came out with up to 812 ps of slew).
proc legalize_round {label} {
  global_connect
  puts "$label: [llength [changed_cells $::block $::before_eco]] cells new or changed,\
    [legalize_changed_cells $::block $::before_eco] others locked while they were legalized"
  check_placement -verbose
  report_round_timing "after legalization"
  route_changed_nets $::block $::before_eco build/part/reports/${::round}_congestion.rpt
}

# The legalized round, with its guides, for flow/part/eco_route.tcl
proc write_round_placed {} {
  close $::report
  write_guides build/part/reports/$::round.guide
  write_db build/part/${::round}_placed.odb
}
