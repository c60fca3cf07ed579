# ECO repairs on extracted parasitics: hold cells at the load pins, and wires
# taken off for a new route
source [file dirname [info script]]/slew_report.tcl

# An instance pin's place, or its cell's centre where the pin has no shape
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The centre of a set of timer pins, in microns, as insert_buffer's location
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# The resizer's hold repair puts its delay cell where one cell serves many
# endpoints, so the cell then drives the old net's wire, which has no
# parasitics in an ECO. The weak hold cells (HBnxp67) read fast there and
# were slow in the next extraction (run 9). Here each delay cell stands beside
# the one pin that it drives, so its output net is short and every other net
# keeps its extracted wire. The pin is the one nearest the endpoint on the
# worst hold path whose input slew is at most max_slew and whose setup slack
# covers the added delay at the slow corner, taken as setup_ratio times the
# hold shortfall plus setup_reserve. The slew bound matters: the new cell's
# input takes the old wire's slew, and a hold cell at the end of a long wire
# came out up to 240 ps slow at SS (run 11). With slow_setup given, a pin over
# the slew bound is still taken where its setup slack is at least that.
proc fix_hold_at_loads {args} {
  array set option {
    -margin 8 -cell HB2xp67_ASAP7_75t_L -rounds 6 -paths 4000
    -setup_ratio 3.0 -setup_reserve 15 -max_slew 60 -slow_setup "" -report ""
  }
  array set option $args
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $option(-cell)]
  if {$master eq "NULL"} {
    error "hold fix: no cell $option(-cell)"
  }
  set total 0
  set report ""
  if {$option(-report) ne ""} {
    set report [open $option(-report) w]
  }

  for {set round 1} {$round <= $option(-rounds)} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $option(-paths) \
      -endpoint_path_count 1 -slack_max $option(-margin)]
    # Path objects do not outlive the next timing query, so each path's
    # shortfall and pins are taken first.
    set shortfalls {}
    foreach path $paths {
      lappend shortfalls [list [expr {$option(-margin) - 1e12 * [$path slack]}] [[$path path] pins]]
    }
    set chosen_pins [dict create]
    set blocked 0
    foreach shortfall $shortfalls {
      lassign $shortfall need pins
      set chosen ""
      # The path's pins run from the endpoint back to the launching clock.
      # The data path ends at the launching register's clock pin or at the
      # first pin on a clock net, such as a hardened block's clock pin.
      foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin is_hierarchical]} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[get_property $pin is_register_clock] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
          break
        }
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        # A pin at the end of a long wire is passed over: the cell's input
        # takes the wire's slew, which the old net's parasitics don't give
        # it, and the hold cells slow down sharply with input slew. With
        # slow_setup, such a pin is taken where its setup slack covers the
        # slowest such cell (run 11: 243 ps at SS), as on a scan hop.
        set slew [get_property $pin slew_max]
        set setup [get_property $pin slack_max]
        if {$slew eq "" || $setup eq ""} {
          continue
        }
        if {$slew > $option(-max_slew)
            && ($option(-slow_setup) eq "" || $setup < $option(-slow_setup))} {
          continue
        }
        if {$setup >= $option(-setup_ratio) * $need + $option(-setup_reserve)} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        incr blocked
        continue
      }
      dict set chosen_pins [get_full_name $chosen] $chosen
    }
    if {[dict size $chosen_pins] == 0} {
      break
    }

    # One cell a pin a round, at the pin's own place
    set inserted 0
    dict for {name pin} $chosen_pins {
      lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set cell_name hold_fix_${round}_$inserted
      insert_buffer -buffer_cell $option(-cell) -load_pins $pin -location $location \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr inserted
    }
    incr total $inserted
    set message "hold fix round $round: [llength $shortfalls] endpoints under [set option(-margin)] ps,\
      $inserted cells, $blocked endpoints without a pin that has the setup slack"
    puts $message
    if {$report ne ""} {
      puts $report $message
    }
  }
  if {$report ne ""} {
    close $report
  }
  return $total
}

# Slew by sizing alone. In an ECO session repair_design works on wire-load
# models (EST-0027), since the nets carry extracted parasitics and no
# estimate: on the partition it counted 17 nets and changed none, and the
# routed ECO kept 38 pins over the limit, the write data bus's BUFx2 and BUFx3
# to the far banks among them (run 14). Here the driver of each net with a pin
# over the limit takes the next larger drive of its own cell, in rounds, on
# the extracted wire.
proc larger_drive {master_name} {
  if {![regexp {^(.*x)(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> stem point size fast suffix]} {
    return ""
  }
  set now [expr {$point eq "p" ? "0.$size" : $size}]
  set best ""
  set best_size 0
  foreach candidate [get_lib_cells ${stem}*$suffix] {
    set name [get_name $candidate]
    if {![regexp {^(.*x)(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> c_stem c_point c_size c_fast c_suffix]
        || $c_stem ne $stem || $c_suffix ne $suffix || [get_property $candidate dont_use]} {
      continue
    }
    set value [expr {$c_point eq "p" ? "0.$c_size" : $c_size}]
    if {$value > $now && ($best eq "" || $value < $best_size)} {
      set best $name
      set best_size $value
    }
  }
  return $best
}
proc size_slew_drivers {args} {
  array set option {-rounds 3 -split_cell BUFx8_ASAP7_75t_R -report ""}
  array set option $args
  set total 0
  set split 0
  for {set round 1} {$round <= $option(-rounds)} {incr round} {
    # Each driver of a signal net with pins over the limit, with those pins
    set drivers [dict create]
    set over [dict create]
    set listing /tmp/eco_slew_violators.[pid].txt
    set pins [slew_violator_pins $listing]
    file delete $listing
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
          set cell [get_cells -of_objects $other]
          dict set drivers [get_full_name $cell] $cell
          if {[get_property $pin direction] eq "input"} {
            dict lappend over [get_full_name $cell] $pin
          }
        }
      }
    }
    # The next larger drive; where there is none, a buffer at the far pins'
    # centre drives them (the scan enable's BUFx24 on 84 pins, over the
    # limit at FF alone, at the end of its wire)
    set resized 0
    set inserted 0
    dict for {name cell} $drivers {
      set larger [larger_drive [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        incr resized
      } elseif {[dict exists $over $name]} {
        set pins [lsort -unique [dict get $over $name]]
        insert_buffer -buffer_cell $option(-split_cell) -load_pins $pins -location [pins_centre $pins] \
          -buffer_name slew_split_$split -net_name slew_split_${split}_net
        incr split
        incr inserted
      }
    }
    set message "slew round $round: [dict size $drivers] drivers of nets over the limit, $resized resized,\
      $inserted buffers at the far pins"
    puts $message
    if {$option(-report) ne ""} {
      set stream [open $option(-report) a]
      puts $stream $message
      close $stream
    }
    incr total [expr {$resized + $inserted}]
    if {$resized + $inserted == 0} {
      break
    }
  }
  return $total
}

# Every signal and clock net loses its wire, for a new global route
proc destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Incremental ECO: what the ECO changed is found against a snapshot of every
# cell's master and place taken before it, so that only the changed cells move
# and only their nets are routed again.
proc cell_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Cells that are new since the snapshot, or have another master or place
proc changed_cells {block snapshot} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# The new and resized cells are legalized with every other cell locked in
# its place, then the others are unlocked again. A level's own steps before
# legalization (the top's free rows and fences) come as a script, and its
# bound on displacement as detailed_placement's argument.
proc legalize_changed_cells {block snapshot {prepare ""} {displacement ""}} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]
        || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {$prepare ne ""} {
    uplevel #0 $prepare
  }
  if {$displacement ne ""} {
    detailed_placement -max_displacement $displacement
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Every signal and clock net on a changed cell loses its wire; the other
# nets keep theirs.
proc destroy_changed_wires {block snapshot} {
  set nets [dict create]
  foreach inst [changed_cells $block $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return [list [dict size $nets] $destroyed]
}

# The nets on the new and changed cells lose their wires and get a new global
# route; the others keep their guides. A clock net routed again loses its
# non-default rule (double spacing): with it, the partition's router left 959
# markers that no pass reduced, most of them on the tag table's split read
# clocks and beside the rails (run 13). Stops where the route overflows.
proc route_changed_nets {block snapshot congestion_report} {
  lassign [destroy_changed_wires $block $snapshot] touched destroyed
  puts "ECO: $touched nets on new or changed cells, $destroyed wires taken off"
  set relaxed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr relaxed
    }
  }
  puts "ECO: $relaxed clock nets to route again without their non-default rule"
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "ECO global route overflows, see $congestion_report"
  }
}
