# Top pins: buses on the north and south edges, streams beside their partitions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set spine_center [expr {($die_left + $die_right) / 2}]
set pin_length 0.24

# Each stream pin stands on the die edge level with the partition pin that
# drives it, on the same layer, so the wire between them is straight.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "txg_part" || ![string match tx_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set width [ord::dbu_to_microns [$pin_box dy]]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] + [$inst_box xMax] < [$die xMin] + [$die xMax]} {
      set x [expr {$die_left + $pin_length / 2}]
    } else {
      set x [expr {$die_right - $pin_length / 2}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
      -pin_size [list $pin_length $width]
  }
}

# The clock enters at the head of the spine, its reset beside it. Each pin
# stands on its nearest M5 track: off the grid, their routed wires stood 12 nm
# from the pin shapes and gave four M5.S.1 markers (run 10).
proc nearest_track_x {layer_name x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set target [ord::microns_to_dbu $x]
  set best [lindex [$grid getGridX] 0]
  foreach track [$grid getGridX] {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}
place_pin -pin_name core_clk -layer M5 \
  -location [list [nearest_track_x M5 $spine_center] [expr {$die_top - $pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]
place_pin -pin_name core_rst_n -layer M5 \
  -location [list [nearest_track_x M5 [expr {$spine_center + 0.96}]] [expr {$die_top - $pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]

# North edge, west to east: descriptors, host port over the spine, test, and
# AHB-Lite with its clock and reset. South edge: device port over the spine.
# Test stands next to the host port because the partitions' chains end at
# mid-height on the spine, up to 300 um away, while AHB-Lite runs at 2 ns.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc edge_span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge [expr {$::spine_center + $from}] [expr {$::spine_center + $to}]]
}
set_io_pin_constraint -pin_names [ports_matching {desc_*}] -region [edge_span top -100 -60]
set_io_pin_constraint -pin_names [ports_matching {host_*}] -region [edge_span top -60 60]
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] -region [edge_span top 60 85]
set_io_pin_constraint -pin_names [ports_matching {ahb_* fab_*}] -region [edge_span top 85 115]
set_io_pin_constraint -pin_names [ports_matching {dev_*}] -region [edge_span bottom -60 60]

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
