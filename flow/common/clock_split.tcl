# Clock nets split by place: used after the tree is built (flow/part/cts.tcl,
# on placement estimates) and in the timing ECO (flow/part/eco.tcl, on
# extracted parasitics). Needs iterm_xy from eco_repair.tcl.

# A net is split in two by place: a second buffer of the same kind, driven
# from the same net as the first, takes the group of sinks farther from it.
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

# Clock leaves whose register pins see more than slew_limit ps of slew, and
# branch nets of the tree (clock buffer to buffers only) whose wire takes more
# than branch_limit ps to a sink, are split; their far sinks are the late
# ones. Each split net is written to the report with the sinks it moved.
proc split_clock_nets {slew_limit branch_limit report_file} {
  set block [ord::get_db_block]
  set split_nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set split_nets [$net getName] $net
    }
  }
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
      if {$arrival ne "" && $arrival - $driver_arrival > $branch_limit} {
        set db_net [sta::sta_to_db_net $net]
        dict set split_nets [$db_net getName] $db_net
        break
      }
    }
  }
  set report [open $report_file w]
  foreach name [lsort [dict keys $split_nets]] {
    set net [dict get $split_nets $name]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set moved [split_clock_net $block $net]
    puts $report "$name: $moved of $sinks sinks to a second buffer"
  }
  close $report
  return [dict size $split_nets]
}
