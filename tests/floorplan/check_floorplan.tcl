# Holds a placed txg_part to its floorplan, pin, scan and layer targets
source flow/part/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict {item passed detail} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  puts $::report $line
  puts $line
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set used 0.0
set unplaced 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= 0.04}] \
  [format "%.1f%% against %.0f%% +- 4" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && \
  abs([microns [$die xMax]] - $die_width) < 0.001 && abs([microns [$die yMax]] - $die_height) < 0.001}] \
  "[microns [$die xMax]] x [microns [$die yMax]] um"

# SRAMs: two rows of four, upright with pins west, banks as columns from the
# west, low bits north, each with a free channel on its west side
set problems {}
set columns {}
set rows {}
foreach inst $srams {
  if {![regexp {u_bank([0-3])_(low|high)} [$inst getName] -> bank half]} {
    lappend problems "[$inst getName] names no bank"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient], not R0"
  }
  dict lappend columns $bank [$box xMin]
  dict lappend rows $half [$box yMin]
  dict set position $bank $half $box
}
if {[llength $srams] != 8} {
  lappend problems "[llength $srams] SRAMs"
} elseif {![llength $problems]} {
  foreach half {low high} {
    if {[llength [lsort -unique [dict get $rows $half]]] != 1} {
      lappend problems "the $half row is not level"
    }
  }
  if {[lindex [dict get $rows low] 0] <= [lindex [dict get $rows high] 0]} {
    lappend problems "the low row is not north of the high row"
  }
  set west [$core xMin]
  for {set bank 0} {$bank < 4} {incr bank} {
    if {[llength [lsort -unique [dict get $columns $bank]]] != 1} {
      lappend problems "bank $bank is not one column"
    }
    set x [lindex [dict get $columns $bank] 0]
    set channel [microns [expr {$x - $west}]]
    if {$channel < 10.0} {
      lappend problems "bank $bank has a channel of [format %.2f $channel] um"
    }
    set west [[dict get $position $bank low] xMax]
  }
}
verdict sram [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 upright, two rows of four, channels of 10 um or more"}]

# Keep-outs: no row and no cell in the halo of an SRAM
set halo [expr {round($sram_halo * $dbu)}]
set intruders {}
foreach sram $srams {
  set box [$sram getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $lx $ly $ux $uy]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {$inst ne $sram && [overlaps [$inst getBBox] $lx $ly $ux $uy]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepout [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] inside an SRAM halo, such as [lindex $intruders 0]" : "SRAM halos of $sram_halo um are free"}]

# Pins: each port on its edge and span, no signal pin above M6, and only M4
# in the M6 bands
set band [expr {round($band_height * $dbu)}]
set height [$die yMax]
set expected {}
foreach group $pin_groups {
  lassign $group edge low high patterns
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict set expected [$bterm getName] [list $edge [expr {$low * $height}] [expr {$high * $height}]]
      }
    }
  }
}
set misplaced {}
set high_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    lappend misplaced "$name is in no pin group"
    continue
  }
  lassign [dict get $expected $name] edge low high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set on_edge [expr {$edge eq "left" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$on_edge || $y < $low || $y > $high} {
        lappend misplaced "$name at [microns [$box xMin]] [format %.2f [microns $y]]"
      }
      if {[$layer getRoutingLevel] > 6} {
        lappend high_layer "$name on [$layer getName]"
      }
      if {($y < $band || $y > $height - $band) && [$layer getName] ne "M4"} {
        lappend high_layer "$name on [$layer getName] in an M6 band"
      }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their side, such as [lindex $misplaced 0]" : "$signal_pins signal pins on their edges and spans"}]
verdict pin_layers [expr {![llength $high_layer]}] \
  [expr {[llength $high_layer] ? "[lindex $high_layer 0] and [expr {[llength $high_layer] - 1}] more" : "M6 or below, M4 in the bands"}]

set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    lappend supply_pins "[$net getName] [lsort -unique $layers]"
  }
}
verdict supply_pins [expr {[lsort $supply_pins] eq {{VDD M6} {VSS M6}}}] [join $supply_pins ", "]

# Routing layers: the flow's settings, the limits and every signal wire
set limits [open signoff/txg_part.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
verdict layer_settings [expr {$top_signal eq $limit_layer && $top_clock eq $limit_layer && \
  abs($band_height - $die_height / 6) < 0.001}] \
  "signals up to $top_signal, clocks up to $top_clock, limit $limit_layer, bands of [format %.2f $band_height] um"

# Signal and clock wires, once routed, stay on M6 or below and out of M6 in
# the bands. A wire's points lie on the layer of its path or last via.
set decoder [odb::dbWireDecoder]
set routed 0
set stray {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set layer NULL
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set layer [$decoder getLayer]
    } elseif {$opcode == 6} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode == 7} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == 4 || $opcode == 5} {
      set y [lindex [$decoder getPoint] 1]
      if {[$layer getRoutingLevel] > 6} {
        lappend stray "[$net getName] on [$layer getName]"
      } elseif {[$layer getName] eq "M6" && ($y < $band || $y > $height - $band)} {
        lappend stray "[$net getName] on M6 in a band"
      }
    }
  }
}
verdict wire_layers [expr {![llength $stray]}] \
  [expr {[llength $stray] ? "[lindex $stray 0] and [expr {[llength $stray] - 1}] more" : "$routed routed nets within M6 and out of the bands"}]

# Scan: every flop a scan flop on exactly one chain, chains from scan_in[k] to
# scan_out[k] within the limit, each on one clock, every scan enable on
# scan_en. Buffers and inverters that repair put on these nets are looked
# through.
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } else {
        incr outputs
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The loads of a net, through buffers: {iterm ITERM} and {bterm BTERM}
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[passes_through [$iterm getInst]]} {
        lappend found {*}[loads [output_of [$iterm getInst]]]
      } else {
        lappend found [list iterm $iterm]
      }
    }
  }
  return $found
}

# The port or cell output that drives a net, through buffers and clock gates
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[passes_through $inst]} {
          set next [input_of $inst]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm CLK] getNet]
        } else {
          return [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set net $next
  }
  return NULL
}

set plain 0
set scan_flops {}
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr wrong_enable
    }
  }
}
verdict scan_flops [expr {$plain == 0 && $wrong_enable == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain plain flops, $wrong_enable scan enables not on scan_en"

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind object
      if {$kind eq "bterm" && $object eq $scan_out} {
        set ended 1
      } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {$ended && ![llength $next]} {
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice or off the list"
      break
    }
    dict set scan_flops [$flop getName] 1
    dict set clocks [source_of [[$flop findITerm CLK] getNet]] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $scan_chain_limit} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "chain $chain runs on [dict keys $clocks]"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  lappend chain_faults "$unchained scan flops on no chain"
}
verdict chains [expr {![llength $chain_faults]}] \
  "[llength $lengths] chains of [join $lengths ", "] flops, limit $scan_chain_limit[expr {[llength $chain_faults] ? "; [join $chain_faults "; "]" : ""}]"

puts $report "checked: $failures failed"
close $report
if {$failures} {
  exit 1
}
