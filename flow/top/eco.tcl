# txg_top timing ECO on the routed database, first part: the north clock and
# reset pins onto M5 tracks, the early port registers' clocks delayed, then
# slew, setup and hold repaired on extracted parasitics. Every net then loses
# its wire and gets a new global route; flow/top/eco_route.tcl routes them in
# detail.
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/eco_repair.tcl
set_thread_count 8

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/eco
file mkdir $output_dir

read_db $build_dir/detail_route/txg_top.odb

# Partitions from the current abstract
# The partition's own ECO routes every net again, so its obstructions in the
# M6 bands change. The instances take the new abstract's master, read as a
# library of its own name beside the old one.
file copy -force $::env(PART_LEF) $output_dir/txg_part_views.lef
read_lef -library $output_dir/txg_part_views.lef
set partition_master [[[ord::get_db] findLib txg_part_views] findMaster txg_part]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "txg_part" && ![$inst swapMaster $partition_master]} {
    error "ECO: [$inst getName] does not take the new abstract"
  }
}
set_dont_use_cells
read_constraints
set_estimates
source $::env(FLOW_DIR)/top/fences.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/extract/txg_top.spef
}
set block [ord::get_db_block]

proc report_eco_timing {heading mode} {
  set stream [open $::output_dir/eco_timing.txt $mode]
  puts $stream $heading
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      puts $stream [format "  %s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
  close $stream
}
report_eco_timing "before the ECO" w

# North pins on M5 tracks
# The clock and reset pins were placed at the spine's centre off the M5
# track grid, so their routed wires stood 12 nm from the pin shapes
# (M5.S.1). Each pin moves to its nearest track, and its net is routed again
# with the others.
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
set track_xs [$grid getGridX]
foreach name {core_clk core_rst_n} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set best [lindex $track_xs 0]
      foreach x $track_xs {
        if {abs($x - $center) < abs($best - $center)} {
          set best $x
        }
      }
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set layer [$box getTechLayer]
      set y_min [$box yMin]
      set y_max [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$best - $half}] $y_min [expr {$best + $half}] $y_max
      puts [format "ECO: %s from x %.3f to %.3f um" $name [ord::dbu_to_microns $center] [ord::dbu_to_microns $best]]
    }
  }
}

# Early port registers
# Registers on core_clk's port paths must be clocked within 5% of the
# period (47 ps) of their mean at every corner. Those more than 42 ps ahead
# of it at SS move to a buffer of their own, beside them, on the leaf that
# clocks them. The AHB-Lite ports are on fab_clk, and the partitions' pins
# are not registers.
proc core_data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![string match scan_* $name] && ![string match ahb_* $name]
        && $name ni {core_clk fab_clk test_mode core_rst_n fab_rst_n}} {
      lappend kept $port
    }
  }
  return $kept
}
# The registers are the endpoints of paths from the inputs and the
# startpoints of paths to the outputs, with the clock pin that launches or
# captures them.
proc register_clock_pin {pins} {
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
set port_clock_pins [dict create]
# Path objects do not outlive the next search, so each search's pins are
# taken at once.
set register_pins {}
foreach direction {-from -to} ports [list [core_data_ports [all_inputs]] [core_data_ports [all_outputs]]] \
    count {1 1000} {
  foreach path_end [find_timing_paths $direction $ports -group_path_count 50000 -endpoint_path_count $count \
      -unique_paths_to_endpoint] {
    lappend register_pins [[$path_end path] pins]
  }
}
foreach pins $register_pins {
  set endpoint [lindex $pins 0]
  set clock_pin ""
  if {[get_property $endpoint direction] eq "input" && [string first / [get_full_name $endpoint]] >= 0} {
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $cell ref_name] ne "txg_part"} {
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin is_register_clock]} {
          set clock_pin $cell_pin
        }
      }
    }
  }
  if {$clock_pin eq ""} {
    set clock_pin [register_clock_pin $pins]
    if {$clock_pin ne "" && [get_property [get_cells -of_objects $clock_pin] ref_name] eq "txg_part"} {
      set clock_pin ""
    }
  }
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
report_worst_slack -max > /dev/null
set arrivals {}
set sum 0.0
dict for {name pin} $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $pin $arrival]
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / max(1, [llength $arrivals])}]
set early_by_net [dict create]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival < $mean - 42.0} {
    dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_report [open $output_dir/port_clocks.txt w]
puts $clock_report [format "%d port registers, mean clock arrival %.1f ps at SS" [llength $arrivals] $mean]
set delayed 0
dict for {net_name pins} $early_by_net {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_${delayed}_net
  # The new net's name gets a number appended, so it is found from a sink.
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts $clock_report "$net_name: $count registers behind port_clock_delay_$delayed"
  incr delayed
}
close $clock_report
puts "ECO: $delayed clock leaves with early port registers"
report_eco_timing "after the port registers' clocks" a

# Repairs
# Setup is repaired by sizing, threshold and pin swaps alone, which keep
# every net's extracted wire; new nets would have none. Hold cells stand at
# their load pins.
repair_design

repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_eco_timing "after slew and setup repair" a
fix_hold_at_loads -margin 10 -report $output_dir/hold_fix.txt
report_eco_timing "after hold repair, before legalization" a
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $output_dir/setup.rpt

move_into_rows
join_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect

# Every net is routed again from a fresh global route, as in the routing
# stage.
puts "ECO: [destroy_signal_wires $block] nets to route again"

# Power grid
# The grid is built again from the floorplan's script, whose M7 to M9
# straps changed after run 10 for IR drop. Its rails and its straps up to M6
# come out as before.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set halo $partition_halo
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txg_part"} {
    dict set partitions [$inst getName] $inst
  }
}
source $::env(FLOW_DIR)/top/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50 -congestion_report_file $output_dir/congestion.rpt \
  -allow_congestion -verbose
if {[file exists $output_dir/congestion.rpt] && [file size $output_dir/congestion.rpt] > 0} {
  write_db $output_dir/congested.odb
  error "ECO global route overflows, see $output_dir/congestion.rpt"
}
write_guides $output_dir/txg_top.guide
write_db $output_dir/txg_top.odb
