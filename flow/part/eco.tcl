# txg_part timing ECO on the routed database, first part: slew, setup at SS
# and hold at SS and FF repaired on extracted parasitics, hold with delay
# cells at the load pins, then clock leaves split where their pins' slew is
# high.
# Only the new and changed cells move, and only their nets lose their wires
# and get a new global route; flow/part/eco_route.tcl routes them in detail.
# The flow's other stages repair at SS alone, where hold is easiest. A round
# (ECO_NAME, set by make: eco, eco2) starts from the detailed route or from
# the round before (ECO_FROM) and its extracted parasitics.
set from $::env(ECO_FROM)
set round $::env(ECO_NAME)
set eco_threads 8
source [file dirname [info script]]/eco_open.tcl
source [file dirname [info script]]/../common/clock_split.tcl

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
report_round_timing "after slew and setup repair"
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
legalize_round ECO
write_round_placed
