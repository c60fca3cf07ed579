# txg_part fourth ECO round (eco4), on the third round's route and its own
# extraction: two targeted fixes, then the rounds' setup sizing and hold
# cells, and only the changed cells' nets routed again globally;
# flow/part/eco_route.tcl then routes every net along the kept guides.
# - Port registers whose clock comes more than 40 ps after the port
#   registers' mean at SS (the limit is 5% of the period, 47.06 ps) take
#   the SLVT flavour of each LVT or RVT cell on their clock path, which
#   keeps the footprint: run 25's sign-off found 6 of 4,988 at 47.9 ps,
#   behind an RVT entry gate.
# - A net whose far pins stay over 300 ps of slew gets a buffer at the
#   centre of those pins: run 25's sign-off found net6077 (a BUFx12f on 73
#   loads) at 334.8 ps at FF, where the driver's own output slew was 38 ps
#   and the rest was wire, which a larger drive does not mend.
set round eco4
set from eco3
set eco_threads 8
source [file dirname [info script]]/eco_open.tcl
set db [ord::get_db]

# Port registers: registers at the end of a path from an input port other
# than a clock
proc port_register_clock_pins {} {
  set pins {}
  set ends {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [$path_end pin]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock ne "" && [get_property $clock is_register_clock]} {
      lappend pins $clock
    }
  }
  return [lsort -unique $pins]
}
set clock_pins [port_register_clock_pins]
set sum 0.0
foreach pin $clock_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $clock_pins]}]
set swaps [dict create]
set late 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival <= $mean + 40.0} {
    continue
  }
  incr late
  puts $report [format "late port register clock %s at %.1f ps (mean %.1f ps)" [get_full_name $pin] $arrival $mean]
  # Up the clock path to the port, by the database's nets
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R)$} $name]} {
      dict set swaps [$inst getName] $inst
    }
    set next ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set next $candidate
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      break
    }
    set iterm $next
  }
}
dict for {name inst} $swaps {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL faster_name
  set faster [$db findMaster $faster_name]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    error "ECO fix: $faster_name does not match the footprint of [$master getName]"
  }
  $inst swapMaster $faster
  puts $report "clock cell $name [$master getName] to $faster_name"
}
puts $report "$late late port registers of [llength $clock_pins] (mean [format %.1f $mean] ps), [dict size $swaps] clock cells to SLVT"
sta::find_timing -full_update
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $mean + 40.0} {
    puts $report [format "still late: %s at %.1f ps" [get_full_name $pin] $arrival]
  }
}
report_round_timing "after the clock cells"

# Nets over 300 ps at either corner: a buffer at the centre of the pins over
set_max_transition 300 [current_design]
set over [dict create]
foreach pin [slew_violator_pins build/part/reports/${round}_slew_violators.txt] {
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend over [get_full_name $net] $pin
}
set split 0
dict for {net_name pins} $over {
  set name slew_fix_$split
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -location [pins_centre $pins] \
    -buffer_name $name -net_name ${name}_net
  puts $report "$net_name: [llength $pins] pins over 300 ps behind $name"
  incr split
}
puts $report "$split nets split for slew"
report_round_timing "after the slew buffers"

# The rounds' setup sizing and hold cells (flow/part/eco.tcl)
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
fix_hold_at_loads -margin 8 -slow_setup 150 -report build/part/reports/${round}_hold_fix.txt
report_round_timing "after setup sizing and hold cells"

legalize_round "ECO fix"
write_round_placed
