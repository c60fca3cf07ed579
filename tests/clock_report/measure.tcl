# Clock arrivals, slews and cell counts at one corner and mode, flat or of the partition alone (sta)

source [file dirname [info script]]/../flat_timing/load.tcl
source [file dirname [info script]]/hold_buffer.tcl

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set figures [open $reports/clock.txt w]
puts $figures "session $mode $corner [expr {$alone ? "alone" : "flat"}]"
puts $figures "parasitics $parasitics"
puts $figures "development $development"
puts $figures "spef_warnings $spef_warnings"

# Slew limits that the SDC set
foreach call $max_transitions {
  set words {}
  foreach word $call {
    if {[llength $word] && [lsearch -not -glob $word _*_p_Clock] < 0} {
      lappend words clocks:[join [lmap clock $word { get_name $clock }] ,]
    } elseif {[lsearch -glob $word _*_p_*] >= 0} {
      lappend words objects:[llength $word]
    } else {
      lappend words $word
    }
  }
  puts $figures "max_transition [join $words]"
}

# Clock pins of registers and SRAMs
# The helper's active edge leaves out clock gates, whose clock pins start no
# path. Arrivals are those of the active edge at the pin, late and early,
# read from the timer's paths once the timing is brought up to date.
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin register
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock == 1"] {
    dict set sinks $pin sram
  }
}
set unclocked 0
dict for {pin kind} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set late [::clock_arrival::edges $vertex $edge max]
  set early [::clock_arrival::edges $vertex $edge min]
  if {![dict size $late]} {
    incr unclocked
    continue
  }
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  set clocks {}
  dict for {key time} $late {
    set clock [lindex $key 0]
    set most [expr {[dict exists $clocks $clock late] ? max($time, [dict get $clocks $clock late]) : $time}]
    dict set clocks $clock late $most
  }
  dict for {key time} $early {
    set clock [lindex $key 0]
    set least [expr {[dict exists $clocks $clock early] ? min($time, [dict get $clocks $clock early]) : $time}]
    dict set clocks $clock early $least
  }
  dict for {clock times} $clocks {
    if {![dict exists $times early]} {
      dict set times early [dict get $times late]
    }
    puts $figures "pin $clock $kind [get_full_name $pin] [ps [dict get $times late]] [ps [dict get $times early]] [ps $slew]"
  }
}
puts $figures "unclocked $unclocked"

# Budgeted and flat clock latency of the partition
# Alone, the budget is the helper's mean arrival, which counts the SDC's
# driving cell at the clock port. Flat, the partition's clock latency counts
# from the output of the spine's cell that drives its clock pin.
if {$alone} {
  puts $figures "budget core_clk [format %.2f [mean_clock_arrival core_clk]]"
  set port [lindex [[sta::get_port_pin_error port [get_ports core_clk]] vertices] 0]
  dict for {clock time} [::clock_arrival::at_vertex $port rise 1] {
    puts $figures "port $clock [ps [lindex $time 1]]"
  }
} else {
  foreach instance $partitions {
    set net [[get_pins $instance/core_clk] net]
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_driver]} {
        set vertex [lindex [$pin vertices] 0]
        dict for {clock time} [::clock_arrival::at_vertex $vertex rise 1] {
          puts $figures "driver $instance $clock [get_full_name $pin] [ps [lindex $time 1]]"
        }
      }
    }
    $connected finish
  }
}

# Cells by level
if {!$alone} {
  set cells {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
      set level spine
    }
    set master [get_property $cell ref_name]
    set hold [hold_buffer $name $master]
    dict incr cells "$level $master $hold"
  }
  dict for {key count} $cells {
    lassign $key level master hold
    puts $figures "cells $level $master $hold $count [get_property [lindex [get_lib_cells */$master] 0] area]"
  }
}

puts $figures "complete"
close $figures
