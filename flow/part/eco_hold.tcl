# txg_part sixth ECO round (eco6), on the fifth round's route and its own
# extraction: hold cells at the load pins of paths under the rounds' 8 ps
# hold margin, and a detailed route of only the nets on the new cells, with
# every other wire kept, in this one session.
# A route of every net moves the SRAM data pins' hold by up to 14 ps: run
# 26's fifth round read +8.00 ps at its legalization and its sign-off found
# u_staging.u_bank2_low.u_macro/wd_in[44] at -5.7 ps at FF. A hold cell
# whose route keeps every other wire changes no other path.
set round eco6
set from eco5
set eco_threads 12
source [file dirname [info script]]/eco_open.tcl
source [file dirname [info script]]/../common/eco_route.tcl
set cells [fix_hold_at_loads -margin 8 -slow_setup 150 -report build/part/reports/${round}_hold_fix.txt]
if {$cells == 0} {
  error "ECO hold: no endpoint under the margin, so this round has nothing to do"
}
report_round_timing "after $cells hold cells"

legalize_round "ECO hold"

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
