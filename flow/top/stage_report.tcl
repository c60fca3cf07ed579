# Timing, electrical and cell summary of a stage

proc report_stage {stage {parasitics -placement}} {
  set report $::output_dir/$stage.rpt
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  set stream [open $report a]
  puts $stream "setup violations [sta::endpoint_violation_count max]"
  puts $stream "hold violations [sta::endpoint_violation_count min]"
  close $stream
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # Spine cells (taps, end caps and fill apart). Utilization counts cells and
  # taps over the core that the partitions leave free.
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set tap_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set partition_area [expr {$partition_area + $inst_area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $inst_area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set stream [open $report a]
  puts $stream [format "spine cells %d, %.1f um2, utilization %.1f%% of the %.1f um2 outside the partitions" \
    $cells $area [expr {100 * ($area + $tap_area) / ($core_area - $partition_area)}] [expr {$core_area - $partition_area}]]
  close $stream
}

# Clock arrival at the registers, as the port budgets count it: the mean, the
# spread and the worst register at each corner
proc report_register_latency {file} {
  set stream [open $file w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [list [expr {1e12 * $time}] [sta::get_full_name $pin]]
      }
    }
    dict for {corner values} $times {
      set sorted [lsort -real -index 0 $values]
      set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
      puts $stream [format "%s %s: %d registers, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
        $clock $corner [llength $values] $mean [lindex $sorted 0 0] [lindex $sorted 0 1] \
        [lindex $sorted end 0] [lindex $sorted end 1]]
    }
  }
  close $stream
}

# Slack at each corner, and the clock's arrival at each partition's pin
# (partition_clock_pins and clock_arrival, flow/top/partition_latency.tcl)
proc report_corners {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      puts $stream [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
  foreach iterm [partition_clock_pins] {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $stream [format "%s/core_clk: %.1f ps slow, %.1f ps fast" [[$iterm getInst] getName] \
      [expr {1e12 * [dict get $arrival core_clk slow]}] [expr {1e12 * [dict get $arrival core_clk fast]}]]
  }
  close $stream
}
