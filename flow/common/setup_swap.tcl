# Flavour swaps on the paths that miss setup, on a routed database with its
# extracted parasitics: a flavour keeps the cell's footprint and pins, so
# every wire stays as routed. Sourced by the top's flavour-swap stage and by
# the partition's last stage; both set ::db to the database.

# The SLVT flavour of a cell, by its master's name, or "" where there is none.
# Clock gates keep theirs, and registers too unless registers is 1.
proc faster_cell {cell {registers 0}} {
  set name [get_property $cell ref_name]
  set kept [expr {$registers ? {^ICG} : {^(SDF|DFF|DHL|DLL|ICG)}}]
  if {[regexp $kept $name] || ![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL faster]} {
    return ""
  }
  set master [$::db findMaster $name]
  set faster_master [$::db findMaster $faster]
  if {$faster_master eq "NULL"} {
    return ""
  }
  if {[$faster_master getWidth] != [$master getWidth] || [$faster_master getHeight] != [$master getHeight]} {
    error "setup swap: $faster does not match the footprint of $name"
  }
  return $faster
}
# Each round takes the paths that miss setup, from the endpoint back to the
# launching register, and gives each LVT or RVT cell on them the SLVT
# flavour of its cell, nearest the endpoint first, until the path's slack
# reads positive. A swap that leaves less than hold_margin ps of hold at its
# output is taken back. Registers, clock gates and the clock network keep
# their cells. Slacks from get_property are in ps. Each line goes to the
# open channel report.
proc swap_setup_paths {report hold_margin} {
  for {set round 1} {$round <= 4} {incr round} {
    # Path objects do not outlive the next search, so each path's endpoint
    # and cells are taken first.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0] {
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
      lappend paths [list [$path_end pin] $cells]
    }
    if {[llength $paths] == 0} {
      break
    }
    set swapped 0
    set taken_back 0
    foreach entry $paths {
      lassign $entry endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_max] >= 0} {
          break
        }
        # The timing network's own command swaps the cell at every corner.
        lassign $cell inst pin
        set faster [faster_cell $inst]
        if {$faster eq ""} {
          continue
        }
        set name [get_property $inst ref_name]
        replace_cell $inst [lindex [get_lib_cells */$faster] 0]
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && $hold < $hold_margin} {
          replace_cell $inst [lindex [get_lib_cells */$name] 0]
          puts $report [format "round %d: %s %s kept, %.1f ps of hold with %s" $round [get_full_name $inst] \
            $name $hold $faster]
          incr taken_back
          continue
        }
        puts $report "round $round: [get_full_name $inst] $name to $faster"
        incr swapped
      }
    }
    puts $report "round $round: [llength $paths] endpoints under 0 ps, $swapped cells swapped, $taken_back taken back"
    flush $report
    if {$swapped == 0} {
      break
    }
  }
}
