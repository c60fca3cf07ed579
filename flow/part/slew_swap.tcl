# txg_part cells on paths that miss setup, and drivers of nets over the slew
# limit, swapped to SLVT on the routed database
source [file dirname [info script]]/../common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

set from $::env(SLEW_FROM)
read_db build/part/$from.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner build/part/$from.spef
}
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Setup: run 18's sign-off found 11 endpoints of the tag table's head
# registers at up to -2.2 ps at SS, on paths from the drain's picked queue
# through RVT and LVT cells, after the second ECO round's session had read
# +10.0 ps on the first round's parasitics. A swap keeps 8 ps of hold at
# its output, the ECO's hold margin.
source [file dirname [info script]]/../common/setup_swap.tcl
source [file dirname [info script]]/../common/slew_report.tcl
set setup_report [open build/part/reports/${from}_setup_swap.txt w]
swap_setup_paths $setup_report 8.0
close $setup_report

# A flavour keeps the cell's footprint and pins, so every wire stays as
# routed. Drivers are swapped against 300 ps, as the ECO rounds size them
# (flow/part/eco.tcl), 20 ps inside the limit at SS. Run 15's second ECO round left one BUFx10 on the write data bus
# 0.9 ps over the limit at FF, on 3 of its 69 loads.
set_max_transition 300 [current_design]
set report [open build/part/reports/${from}_slew_swap.txt w]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach name [slew_violator_names build/part/reports/${from}_slew_violators.txt] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      error "slew swap: no instance in pin name $name"
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      error "slew swap: instance $inst_name of the slew report not found"
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }

  set swapped 0
  dict for {name driver} $drivers {
    set master [$driver getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL faster_name]} {
      puts $report "round $round: $name ([$master getName]) has no faster flavour"
      continue
    }
    set faster [$db findMaster $faster_name]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
      error "slew swap: $faster_name does not match the footprint of [$master getName]"
    }
    $driver swapMaster $faster
    puts $report "round $round: $name [$master getName] to $faster_name"
    incr swapped
  }
  puts $report "round $round: [dict size $drivers] drivers of nets over the limit, $swapped swapped"
  flush $report
  if {$swapped == 0} {
    break
  }
}
report_check_types -max_slew -violators > build/part/reports/${from}_slew_violators.txt
close $report

write_db build/part/${from}_slew.odb
