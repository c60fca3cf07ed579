# Clock arrival at every register and SRAM clock pin, by kind of sink, as an
# estimate of insertion delay and skew during the flow

# Registers behind a clock gate count apart from the rest.
proc behind_gate_iterm {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Register clock pins below a clock net, through its buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Register clock pin (database terminal) to its latest rising arrival
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
      dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc report_clock_arrivals {file} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $cell]} {
      set kind gate
    } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
      set kind [expr {[behind_gate_iterm [sta::sta_to_db_pin $pin]] ? "gated" : "ungated"}]
    } else {
      continue
    }
    dict lappend groups $kind [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -hierarchical */clk] {
    dict lappend groups sram [get_property $pin arrival_max_rise]
  }
  set out [open $file w]
  dict for {kind arrivals} $groups {
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set p1 [lindex $arrivals [expr {int(0.01 * $count)}]]
    set p99 [lindex $arrivals [expr {int(0.99 * $count)}]]
    puts $out [format "%-9s %6d pins  min %6.1f  1%% %6.1f  99%% %6.1f  max %6.1f ps" \
      $kind $count [lindex $arrivals 0] $p1 $p99 [lindex $arrivals end]]
  }
  close $out
}
