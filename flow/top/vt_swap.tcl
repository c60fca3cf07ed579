# txg_top cells on paths that miss setup, and drivers of nets over the slew
# limit, swapped to SLVT on the routed database
# A flavour keeps the cell's footprint and pins, so every wire stays as
# routed and the extracted parasitics still hold. Run 16's second ECO round
# took hold buffers out behind the first round's hold cells, which then drove
# their loads: an HB2xp67 with four loads took 99.8 ps at SS, and 19
# endpoints of host_rdata missed setup by up to 17.2 ps once routed.
source $::env(FLOW_DIR)/top/corners.tcl

set build_dir $::env(TOP_BUILD)
set from $::env(SWAP_FROM)
set output_dir $build_dir/$::env(SWAP_NAME)
file mkdir $output_dir

# The port budgets take their reference register from the clock arrivals
# when the SDC is read, so the parasitics come first, as in the final stage:
# read the other way round, the reference moved by 12.7 ps.
read_db $build_dir/$from/txg_top.odb
set_dont_use_cells
set_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/extract/$from.spef
}
read_constraints

set hold_margin 8.0
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $output_dir/vt_swap.txt w]

# Clock gates whose enable misses setup at SS, with every path cell SLVT
# already, get their clock later: the buffers of the skew trim's chain that
# feeds the gate alone take the RVT flavour, nearest the gate first, one at a
# time, until the enable has 5 ps of slack (run 16: about 6.3 ps a buffer at
# SS; -7.0 ps on the worst gate, whose ENA path is SLVT throughout). The
# final stage reads the SDC afresh, and the port budgets' reference moved by
# 2.1 ps there (setup -1.8 ps on two gates that this session read at +0.2
# and +0.4 ps). Targets of 6, 10 and 15 ps, with a second search for gates
# under the target after the swaps, read worse in the final stage (-4.2 to
# -4.8 ps), and the second search here found none of the gates that it read
# under the target at the end: why the readings move is not traced. A swap
# is taken back if the enable or a register behind the gate is left with less
# than 3 ps of hold, or if such a register's clock comes more than 40 ps after
# the registers' mean arrival, inside the port budgets' 47 ps. The wires are
# the routed ones here, and the final stage read run 16's slacks within
# 0.5 ps of sign-off's, so the hold bound is smaller than the ECO's 10 ps;
# with 8 ps, six gates kept their chains and one stayed at -6.7 ps.
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[registers_below [$output getNet]]
      }
    }
  }
  return $registers
}
proc db_pin {inst pin_name} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
}
proc gate_holds {gate registers} {
  set worst [get_property [db_pin $gate ENA] slack_min]
  foreach register $registers {
    foreach pin_name {D SI} {
      set hold [get_property [db_pin $register $pin_name] slack_min]
      if {$hold ne "INF" && ($worst eq "INF" || $hold < $worst)} {
        set worst $hold
      }
    }
  }
  return $worst
}
proc latest_clock {registers} {
  set latest 0.0
  foreach register $registers {
    set latest [expr {max($latest, [get_property [db_pin $register CLK] arrival_max_rise])}]
  }
  return $latest
}
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set arrival [get_property [db_pin $inst CLK] arrival_max_rise]
    # The AHB-Lite slave's registers are on fab_clk.
    if {$arrival ne "" && ![string match *u_ahb_slave* [$inst getName]]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
}
set mean_arrival [expr {$sum / $count}]
set gate_target 5.0
# The timer reads -slack_max in ps. Run 16's stage (vt_swap) searched with
# 5e-12, so it took only the gates that miss; it is kept as it ran.
set gate_search [expr {$::env(SWAP_NAME) eq "vt_swap" ? 5e-12 : $gate_target}]
puts $report [format "gates: registers' mean clock arrival %.1f ps at SS" $mean_arrival]
for {set gate_round 1} {$gate_round <= 1} {incr gate_round} {
set gate_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $gate_search] {
  set cell [get_cells -of_objects [$path_end pin]]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_ends [sta::sta_to_db_inst $cell]
  }
}
puts $report "gate round $gate_round: [llength $gate_ends] gates under [set gate_target] ps"
foreach gate $gate_ends {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  set chain {}
  set iterm [$gate findITerm CLK]
  while {[llength [[$iterm getNet] getITerms]] == 2} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match BUF*_ASAP7_75t_L [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  set swaps 0
  foreach buffer $chain {
    if {[get_property [db_pin $gate ENA] slack_max] >= $gate_target} {
      break
    }
    set name [[$buffer getMaster] getName]
    regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower
    set cell [get_cells [string map {\\ {}} [$buffer getName]]]
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
    set hold [gate_holds $gate $registers]
    set latest [latest_clock $registers]
    if {($hold ne "INF" && $hold < 3.0) || $latest > $mean_arrival + 40.0} {
      replace_cell $cell [lindex [get_lib_cells */$name] 0]
      puts $report [format "gate %s: %s kept, hold %.1f ps, latest register %.1f ps" [$gate getName] \
        [$buffer getName] $hold $latest]
      break
    }
    incr swaps
  }
  puts $report [format "gate round %d: %s: %d of %d chain buffers to RVT, enable slack %.1f ps, latest register %.1f ps" \
    $gate_round [$gate getName] $swaps [llength $chain] [get_property [db_pin $gate ENA] slack_max] \
    [latest_clock $registers]]
}
}
flush $report

source $::env(FLOW_DIR)/common/setup_swap.tcl
# Hold margin: the ECO's own less 2 ps.
swap_setup_paths $report $hold_margin

# Slew: the driver of each net with a pin over the limit takes the SLVT
# flavour of its cell, registers too, in rounds, as in the partition's slew
# stage. Run 16's second round left two pins 0.2 and 0.4 ps over the limit
# at SS, and the scan enable pin of the register that it moved at 371.9 ps
# (read here with scan enable free).
source $::env(FLOW_DIR)/common/slew_report.tcl
proc slew_violators {listing} {
  set pins {}
  foreach name [slew_violator_names $listing] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew swap: pin $name of the slew report not found"
    }
    lappend pins $pin
  }
  return $pins
}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_violators $output_dir/slew_violators.txt] {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set cell [get_cells -of_objects $other]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set swapped 0
  dict for {cell_name cell} $drivers {
    set faster [faster_cell $cell 1]
    if {$faster eq ""} {
      puts $report "slew round $round: $cell_name ([get_property $cell ref_name]) has no faster flavour"
      continue
    }
    puts $report "slew round $round: $cell_name [get_property $cell ref_name] to $faster"
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  puts $report "slew round $round: [dict size $drivers] drivers of nets over the limit, $swapped swapped"
  flush $report
  if {$swapped == 0} {
    break
  }
}
# Hold: endpoints under 3 ps of hold at FF whose paths have no pin with
# the setup slack for a hold cell (run 19's second round left two at -17.7
# and -4.3 ps: device port inputs (dev_rid) into the device router's rready and
# occupancy registers, whose clock leaf is 111 ps after the port budgets'
# reference register at FF). The data path's cells, nearest the endpoint
# first, take the next slower flavour (SLVT to LVT, LVT to RVT), one step at
# a time, while the swapped cell keeps 10 ps of setup slack at SS, until the
# endpoint has 3 ps of hold. Registers and clock gates keep their cells.
proc slower_cell {cell} {
  set name [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
    return ""
  }
  set slower ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]
  set master [$::db findMaster $name]
  set slower_master [$::db findMaster $slower]
  if {$slower_master eq "NULL"} {
    return ""
  }
  if {[$slower_master getWidth] != [$master getWidth] || [$slower_master getHeight] != [$master getHeight]} {
    error "hold swap: $slower does not match the footprint of $name"
  }
  return $slower
}
set hold_target 3.0
set setup_keep 10.0
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [list [get_cells -of_objects $pin] $pin]
  }
  lappend hold_ends [list [$path_end pin] $cells]
}
puts $report "hold: [llength $hold_ends] endpoints under $hold_target ps"
foreach entry $hold_ends {
  lassign $entry endpoint cells
  set before [get_property $endpoint slack_min]
  set swaps 0
  foreach cell $cells {
    lassign $cell inst pin
    while {[get_property $endpoint slack_min] < $hold_target} {
      set slower [slower_cell $inst]
      if {$slower eq ""} {
        break
      }
      set name [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_keep} {
        replace_cell $inst [lindex [get_lib_cells */$name] 0]
        break
      }
      puts $report "hold: [get_full_name $inst] $name to $slower"
      incr swaps
    }
  }
  puts $report [format "hold: %s from %.1f to %.1f ps, %d swaps" [get_full_name $endpoint] $before \
    [get_property $endpoint slack_min] $swaps]
}
flush $report

slew_violators $output_dir/slew_violators.txt
close $report
# After replace_cell this session's worst slack at a scene read -1,401.6 ps
# where report_checks and the final stage read -7.0 and -8.3 ps (run 16), so
# only the paths are reported here, and the final stage gives the figures.
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $output_dir/setup.rpt

write_db $output_dir/txg_top.odb
