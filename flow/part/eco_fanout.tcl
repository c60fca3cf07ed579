# txg_part fifth ECO round (eco5), on the fourth round's route and its own
# extraction: slew with room for the next route, then the rounds' setup
# sizing and hold cells, and only the changed cells' nets routed again
# globally; flow/part/eco_route.tcl then routes every net along the kept
# guides.
# Each full route moves the far pins' slew of a long net by 15 to 25% (run
# 25: net4473, a BUFx10 on 113 loads, read 266.1 ps on the third round's
# extraction and 333.5 ps at FF after the fourth round's route, against 320
# ps). So this round leaves no pin over 250 ps (320 / 1.25 = 256):
# - A signal net with 40 loads or more and a pin over 200 ps is split by
#   place into groups of at most 24 loads, each behind a buffer at its
#   group's centre, so that no long wire carries many loads.
# - Then every driver of a net with a pin over 250 ps takes the next larger
#   drive, in rounds, or a buffer at the far pins' centre where there is none
#   (size_slew_drivers, flow/common/eco_repair.tcl).
set round eco5
set from eco4
set eco_threads 8
source [file dirname [info script]]/eco_open.tcl

# Signal nets with a pin over the limit in the slew report, at either
# corner, in name order, so that a run repeats
proc nets_over_slew {} {
  set listing /tmp/eco_fanout_violators.[pid].txt
  set pins [slew_violator_pins $listing]
  file delete $listing
  set nets [dict create]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL"} {
      dict set nets [$db_net getName] $db_net
    }
  }
  set sorted {}
  foreach name [lsort [dict keys $nets]] {
    lappend sorted [dict get $nets $name]
  }
  return $sorted
}

# Load pins split by place into groups of at most size pins: each group is
# cut in two across its wider spread, at the middle pin. Entries are
# {name pin x y}, in name order among equal places, so that a run repeats.
proc split_by_place {entries size} {
  if {[llength $entries] <= $size} {
    set pins {}
    foreach entry $entries {
      lappend pins [lindex $entry 1]
    }
    return [list $pins]
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 3}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $entries]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Nets of 40 loads or more with a pin over 200 ps: groups of 24 behind buffers
set_max_transition 200 [current_design]
set group 0
set split_nets 0
foreach db_net [nets_over_slew] {
  set net [get_nets [$db_net getName]]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
      lappend loads [list [get_full_name $pin] $pin $x $y]
    }
  }
  if {[llength $loads] < 40} {
    continue
  }
  set groups [split_by_place $loads 24]
  foreach pins $groups {
    set name fanout_fix_$group
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -location [pins_centre $pins] \
      -buffer_name $name -net_name ${name}_net
    incr group
  }
  puts $report "[$db_net getName]: [llength $loads] loads in [llength $groups] groups"
  incr split_nets
}
puts $report "$split_nets nets split into $group groups"
report_round_timing "after the groups (200 ps)"

# Every other pin over 250 ps: larger drivers, or a buffer at the far pins
set_max_transition 250 [current_design]
size_slew_drivers -rounds 8 -report build/part/reports/${round}_slew_sizing.txt
report_round_timing "after slew sizing (250 ps)"

# The rounds' setup sizing and hold cells (flow/part/eco.tcl)
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
fix_hold_at_loads -margin 8 -slow_setup 150 -report build/part/reports/${round}_hold_fix.txt
report_round_timing "after setup sizing and hold cells"

legalize_round "ECO fanout"
write_round_placed
