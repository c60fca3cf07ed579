# Flat setup and hold of txg_top with its partitions, one mode and corner (sta)

source [file dirname [info script]]/load.tcl
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source [file join $project $::env(FLAT_HOOK)]
}

set figures [open $reports/figures.txt w]
puts $figures "session $mode $corner"
puts $figures "parasitics $parasitics"
puts $figures "development $development"

# Parasitics
set annotation [open $reports/annotation.rpt]
set text [read $annotation]
close $annotation
foreach kind {unannotated partial} pattern {{Found (\d+) unannotated drivers} {Found (\d+) partially unannotated drivers}} {
  set count -1
  regexp $pattern $text -> count
  puts $figures "annotation $kind $count"
}

# An unannotated driver whose net has no load, such as a clock tree's dummy
# load or an unread input port, changes no delay, so it is counted apart. A
# name that does not resolve to a pin is kept as a miss. Without SPEF every
# driver is unannotated and nothing is judged.
set listing [split $text \n]
if {$parasitics ne "extracted"} {
  set listing {}
}
set section ""
set drivers {}
foreach line $listing {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[string match Found* $line]} {
    set section ""
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
set loadless 0
set loadless_ports 0
foreach name $drivers {
  set pin [sta::find_pin $name]
  set net NULL
  if {$pin ne "NULL"} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
  }
  set loads 0
  if {$net ne "NULL"} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
  }
  if {$pin ne "NULL" && $loads == 0} {
    incr loadless
    if {[$pin is_top_level_port]} {
      incr loadless_ports
    }
  } else {
    puts $figures "unannotated $name [expr {$net eq "NULL" ? "unresolved" : [get_full_name $net]}]"
  }
}
puts $figures "annotation loadless $loadless"
puts $figures "annotation loadless_ports $loadless_ports"
puts $figures "annotation spef_warnings $spef_warnings"

# Registers that the top's port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $figures "reference [join [split $key ,]]"
}

proc ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# Slack
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $reports/$check.rpt
  puts $figures "figure ${check}_wns_ps [ps [worst_slack -$side]]"
  puts $figures "figure ${check}_tns_ps [ps [total_negative_slack -$side]]"
  puts $figures "figure ${check}_violating_endpoints [sta::endpoint_violation_count $side]"
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9] {
    puts $figures "path $check [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}

# Partition boundary
# A path through a partition's port passes the leaf pins on the far side of
# that port's net: the loads inside for an input, those in the spine for an
# output. The worst slack at those pins is the worst of the crossing paths.
set groups {
  desc desc_* host_req host_req_* host_rd host_rd_* dev_req dev_req_* dev_rd dev_rd_*
  tx tx_* cfg cfg_* events {idle event_*} scan {scan_in* scan_out*} reset rst_n scan_enable scan_en
}
set boundary [open $reports/boundary.rpt w]
puts $boundary [format "%-8s %-12s %-4s %-6s %5s %6s %10s  %s" instance group way check ports loads slack_ps "worst path"]
foreach instance $partitions {
  set far {}
  set ports {}
  foreach pin [get_pins $instance/*] {
    set port [$pin port_name]
    if {$port eq "core_clk"} {
      continue
    }
    regsub {\[\d+\]$} $port {} base
    set group $base
    dict for {name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set group $name
        }
      }
    }
    set inward [expr {[get_property [$pin port] direction] eq "input"}]
    set way [expr {$inward ? "in" : "out"}]
    if {![dict exists $far $group,$way]} {
      dict set far $group,$way {}
    }
    dict incr ports $group,$way
    set net [$pin net]
    if {$net eq "NULL"} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} {
        continue
      }
      set inside [string match $instance/* [get_full_name $other]]
      if {$inside == $inward} {
        dict lappend far $group,$way $other
      }
    }
    $connected finish
  }
  dict for {key pins} $far {
    lassign [split $key ,] group way
    set pins [lsort -unique $pins]
    foreach {side check} {max setup min hold} {
      set worst 1e30
      set worst_pin ""
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
          set worst_pin $pin
        }
      }
      set path "no constrained path"
      if {$worst_pin ne ""} {
        set end [lindex [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1] 0]
        if {$end ne ""} {
          set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
        }
      }
      set count [dict get $ports $key]
      puts $figures "boundary $instance $group $way $check [ps $worst] $count [llength $pins]"
      puts $boundary [format "%-8s %-12s %-4s %-6s %5d %6d %10s  %s" $instance $group $way $check $count [llength $pins] [ps $worst] $path]
    }
  }
}
close $boundary

puts $figures "complete"
close $figures
