# Spine fences at legalization

# New buffers and the few gates that no fence claimed are free, and the
# legalizer keeps free cells out of every fence. A free cell that lands
# inside a fence joins it and stays where the repair put it.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# Buffers that the timing-driven placer puts on long wires can land over a
# partition, up to a partition's width (131 um) from the spine. Level with the
# north fences the nearest free rows lie below them, up to 160 um away.
set displacement {140 170}

# Whether a place lies in a fence that the instance is not a member of
proc fenced_off {inst x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [$inst getGroup]
        return [expr {$group eq "NULL" ? [string match ports_* [$region getName]] : [$group getName] ne [$region getName]}]
      }
    }
  }
  return 0
}

# The cells on a stream port's wire, between the port and the partition's
# pin, belong in the port's column: buffers that the repairs add there (hold
# cells, mostly) join its group before they are legalized. Left free, the
# legalizer kept them out of the column, and in runs 12 and 13 two hold
# buffers went to the far side of the partition, 132 um from both their pins
# (tx0_tkeep[3] then missed setup by 43 ps and had the worst slew). A chain
# is followed from the port through cells of one input and one output whose
# nets have no other pin.
proc one_input_one_output {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc join_port_chains {} {
  set block [ord::get_db_block]
  set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set joined 0
  foreach bterm [$block getBTerms] {
    if {![string match tx* [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set group [$block findGroup [expr {$x < $die_center ? "ports_west" : "ports_east"}]]
    if {$group eq "NULL"} {
      return 0
    }
    set net [$bterm getNet]
    set previous ""
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $previous && [[$inst getMaster] isCore] && [one_input_one_output $inst]} {
          set next $inst
        }
      }
      if {$next eq ""} {
        break
      }
      if {[$next getGroup] ne $group && ![$next isFixed]} {
        if {[$next getGroup] ne "NULL"} {
          [$next getGroup] removeInst $next
        }
        $group addInst $next
        incr joined
      }
      set following "NULL"
      foreach iterm [$next getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL"} {
          set following $other
        }
      }
      set previous $next
      set net $following
    }
  }
  return $joined
}

# Repair leaves buffers over the partitions and port buffers outside the
# core, and the legalizer takes many minutes to search for their rows. They
# first move to the nearest free rows (spine, channel or the columns at the
# die's edges) beside the partition's halo, which is the floorplan's.
set partition_halo 1.08
proc move_into_rows {} {
  set block [ord::get_db_block]
  puts "[join_port_chains] cells on the stream ports' wires joined their columns"
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::partition_halo]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    foreach box $blocked {
      lassign $box left bottom right top
      if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} {
        continue
      }
      set best {}
      foreach place [list [list [expr {$left - $width}] $y] [list $right $y] \
          [list $x [expr {$bottom - $height}]] [list $x $top]] {
        lassign $place px py
        if {$px < [$core xMin] || $px + $width > [$core xMax] || $py < [$core yMin] || $py + $height > [$core yMax]
            || [fenced_off $inst $px $py]} {
          continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      if {$best ne ""} {
        lassign $best distance x y
      }
      break
    }
    lassign [$inst getLocation] old_x old_y
    if {$x != $old_x || $y != $old_y} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "moved $moved cells into the free rows"
}
