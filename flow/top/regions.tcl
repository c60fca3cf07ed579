# Spine fences: each read port's logic at its own end of the spine

# Flops and clock gates keep their RTL names, the gates between them don't. A
# gate joins a unit when every flop or partition pin that it reaches before
# the next flop belongs to that unit, so gates shared between units stay free.
proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

proc spine_unit {inst} {
  set name [$inst getName]
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

set unit_patterns {
  host {u_spine.u_host_router.* u_spine.u_host_arbiter.* u_spine.u_ahb_slave.* u_spine.u_core_handshake.*
    u_spine.u_fabric_reset.*}
  device {u_spine.u_dev_router.* u_spine.u_dev_arbiter.*}
  control {u_spine.u_desc_router.* u_spine.u_reg_file.*}
}

# Partition pins that a unit drives: its links and request credits
set unit_pins {
  host {host_rd_* host_req_credit}
  device {dev_rd_* dev_req_credit}
  control {desc_valid desc_data* cfg_*}
}

set block [ord::get_db_block]
set members [dict create]
set seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "txg_part"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      dict for {unit patterns} $unit_pins {
        foreach pattern $patterns {
          if {[string match $pattern $pin]} {
            lappend seeds [list $unit $iterm]
          }
        }
      }
    }
  } elseif {[is_register $master]} {
    set unit [spine_unit $inst]
    if {$unit ne ""} {
      dict set members $inst $unit
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend seeds [list $unit $iterm]
        }
      }
    }
  }
}

# Walk back from each flop input and partition pin through the gates
set gate_unit [dict create]
while {[llength $seeds] > 0} {
  set next {}
  foreach seed $seeds {
    lassign $seed unit iterm
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "txg_part" || [is_register $master] || [string match TIE* [$master getName]]} {
        continue
      }
      if {[dict exists $gate_unit $inst]} {
        set known [dict get $gate_unit $inst]
        if {$known ne $unit && $known ne "shared"} {
          dict set gate_unit $inst shared
        }
        continue
      }
      dict set gate_unit $inst $unit
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [list $unit $input]
        }
      }
    }
  }
  set seeds $next
}
dict for {inst unit} $gate_unit {
  if {$unit ne "shared"} {
    dict set members $inst $unit
  }
}

# A gate first reached from one unit and later from another is marked shared,
# but the gates behind it were already claimed. That only errs towards a
# larger fence, which the spare room absorbs.
set unit_area [dict create host 0.0 device 0.0 control 0.0]
set unit_cells [dict create host 0 device 0 control 0]
dict for {inst unit} $members {
  set master [$inst getMaster]

  # Flops count at the size of the scan flops that replace them
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr unit_cells $unit
}

# Spine rows between the partitions' halos, on whole rows
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txg_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set halo_dbu [ord::microns_to_dbu $halo]
set spine_left [expr {$west_edge + $halo_dbu}]
set spine_right [expr {$east_edge - $halo_dbu}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fences are sized for 45% of their area in cells. The rest leaves room for
# the buffers and upsizing of repair and for gates that the walk left free:
# sized at 50% in a spine of 39.744 um, the fences held 67 to 71% of cells
# after global route, and detailed routing did not converge (run 9).
set fence_utilization 0.45
proc fence_height {unit} {
  set width [ord::dbu_to_microns [expr {$::spine_right - $::spine_left}]]
  set height [ord::microns_to_dbu [expr {[dict get $::unit_area $unit] / $::fence_utilization / $width}]]
  return [expr {int(ceil($height / $::row_height)) * $::row_height}]
}

# Host port logic and the AHB-Lite slave at the north end under their pins,
# device port logic at the south end. Descriptors and registers follow the
# host fence southwards, level with the north partitions' descriptor pins.
set host_height [fence_height host]
set device_height [fence_height device]
set control_height [fence_height control]
set control_gap [expr {10 * $row_height}]
set fences [dict create \
  host [list [expr {[$core yMax] - $host_height}] [$core yMax]] \
  device [list [$core yMin] [expr {[$core yMin] + $device_height}]] \
  control [list [expr {[$core yMax] - $host_height - $control_gap - $control_height}] \
    [expr {[$core yMax] - $host_height - $control_gap}]]]

set fence_report [open $output_dir/fences.rpt w]
dict for {unit span} $fences {
  lassign $span bottom top
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $spine_left $bottom $spine_right $top
  set group [odb::dbGroup_create $region $unit]
  dict for {inst member_unit} $members {
    if {$member_unit eq $unit} {
      $group addInst $inst
    }
  }
  set box_area [expr {[ord::dbu_to_microns [expr {$spine_right - $spine_left}]] * \
    [ord::dbu_to_microns [expr {$top - $bottom}]]}]
  puts $fence_report [format "%-8s %6d cells %8.1f um2  fence y %.3f-%.3f um, %.1f um2, %.0f%% full" \
    $unit [dict get $unit_cells $unit] [dict get $unit_area $unit] \
    [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] $box_area \
    [expr {100 * [dict get $unit_area $unit] / $box_area}]]
}
close $fence_report
