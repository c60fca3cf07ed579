# txg_part sixth ECO round (eco6), on the fifth round's route and its own
# extraction: hold cells at the load pins of paths under the rounds' 8 ps
# hold margin, and a detailed route of only the nets on the new cells, with
# every other wire kept, in this one session.
# A route of every net moves the SRAM data pins' hold by up to 14 ps: run
# 26's fifth round read +8.00 ps at its legalization and its sign-off found
# u_staging.u_bank2_low.u_macro/wd_in[44] at -5.7 ps at FF. A hold cell
# whose route keeps every other wire changes no other path.
set open_fast_corner 1
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco_repair.tcl
source [file dirname [info script]]/../common/eco_route.tcl
set_thread_count 12

set round eco6
set from eco5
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
proc report_round_timing {heading} {
  sta::find_timing -full_update
  puts $::report "$heading: setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
    hold [format %.2f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps,\
    [sta::max_slew_violation_count] pins over the slew limit"
  flush $::report
}
report_round_timing "before the round"

set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set before_eco [cell_snapshot $block]
set cells [fix_hold_at_loads -margin 8 -slow_setup 150 -report build/part/reports/${round}_hold_fix.txt]
if {$cells == 0} {
  error "ECO hold: no endpoint under the margin, so this round has nothing to do"
}
report_round_timing "after $cells hold cells"

global_connect
puts "ECO hold: [llength [changed_cells $block $before_eco]] cells new or changed,\
  [legalize_changed_cells $block $before_eco] others locked while they were legalized"
check_placement -verbose
report_round_timing "after legalization"
route_changed_nets $block $before_eco build/part/reports/${round}_congestion.rpt

# Only the nets without a wire are routed; a pin without an access point
# clears the wires around it (route_eco, flow/common/eco_route.tcl).
set attempt [route_eco $block build/part/${round}.log build/part/reports/${round}_route_drc.rpt]
set violations [drt::detailed_route_num_drvs]
puts $report "route: $attempt attempts, $violations violations left"
close $report
if {$violations > 0} {
  error "ECO hold: $violations violations left after the route"
}
write_db build/part/$round.odb
