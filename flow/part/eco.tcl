# txg_part timing ECO on the routed database, first part: clock leaves split
# where their pins' slew is high, then slew, setup at SS and hold at SS and FF
# repaired on extracted parasitics, hold with delay cells at the load pins.
# Every net then loses its wire and gets a new global route;
# flow/part/eco_route.tcl routes them in detail.
source [file dirname [info script]]/../common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco_repair.tcl
set_thread_count 8

# The flow's other stages repair at SS alone, where hold is easiest.
define_corners ss ff
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner ff $lib
}
read_db build/part/detail_route.odb
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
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
# sign-off limit is 60 ps at TT, which reads 5 to 10% below SS here) are
# split in two by place: a second buffer of the same kind, driven from the
# same net as the first, takes the group of sinks farther from it.
proc split_clock_net {block net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return 0
  }
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  lassign [iterm_xy $driver] dx dy
  # Two groups by place: seeds at the sink nearest to the driver and the one
  # farthest from it, then four rounds of nearest-centre assignment.
  set points {}
  foreach iterm $sinks {
    lappend points [concat $iterm [iterm_xy $iterm]]
  }
  set sorted [lsort -real -index 0 [lmap p $points {
    list [expr {abs([lindex $p 1] - $dx) + abs([lindex $p 2] - $dy)}] $p}]]
  set near [lrange [lindex $sorted 0 1] 1 2]
  set far [lrange [lindex $sorted end 1] 1 2]
  for {set round 0} {$round < 4} {incr round} {
    set group_near {}
    set group_far {}
    foreach p $points {
      lassign $p iterm x y
      set d_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      set d_far [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
      if {$d_far < $d_near} {
        lappend group_far $p
      } else {
        lappend group_near $p
      }
    }
    if {[llength $group_far] == 0 || [llength $group_near] == 0} {
      return 0
    }
    foreach var {near far} group [list $group_near $group_far] {
      set sx 0
      set sy 0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 1]}]
        set sy [expr {$sy + [lindex $p 2]}]
      }
      set $var [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  # The leaf's old wire reaches pins that move to the new net.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set name [$driver_inst getName]_split
  set inst [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set new_net [odb::dbNet_create $block [$net getName]_split]
  $new_net setSigType CLOCK
  $inst setLocation [expr {int([lindex $far 0])}] [expr {int([lindex $far 1])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $new_net
  foreach p $group_far {
    set iterm [lindex $p 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  return [llength $group_far]
}
set split_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 55} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set split_nets [$net getName] $net
  }
}
# Branch nets of the tree (clock buffer to buffers only) whose wire takes
# more than 30 ps at SS to a sink are split the same way: their far sinks
# are the late ones, such as the stream input entries' port registers.
foreach inst [get_cells clkbuf_*] {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set driver_arrival [get_property $output arrival_max_rise]
  if {$driver_arrival eq ""} {
    continue
  }
  set net [get_nets -of_objects $output]
  set sinks [get_pins -of_objects $net -filter "direction==input"]
  set branch 1
  foreach pin $sinks {
    if {[get_property $pin lib_pin_name] ne "A"} {
      set branch 0
    }
  }
  if {!$branch} {
    continue
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival - $driver_arrival > 30} {
      set db_net [sta::sta_to_db_net $net]
      dict set split_nets [$db_net getName] $db_net
      break
    }
  }
}
set split_report [open build/part/reports/eco_clock_split.txt w]
foreach name [lsort [dict keys $split_nets]] {
  set net [dict get $split_nets $name]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set moved [split_clock_net $block $net]
  puts $split_report "$name: $moved of $sinks sinks to a second buffer"
}
close $split_report
puts "ECO: [dict size $split_nets] clock leaves split"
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
