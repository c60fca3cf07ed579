# txg_part pins: the spine side is west, the transmit stream leaves east

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Each bus keeps its bit order from south to north, so the spine's registers
# line up with it.
foreach group $pin_groups {
  lassign $group edge low high patterns
  set region $edge:[expr {$low * $die_height}]-[expr {$high * $die_height}]
  set_io_pin_constraint -region $region -group -order -pin_names [port_names $patterns]
}

# Pins take M4 on both edges, in the M6 bands too, four tracks apart to
# spread the escape from each bus.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:*
