# The pins over the slew limit: the timer's slew report of violators is
# written to listing, and the names of its pins are returned in the report's
# order. Each caller finds the pins in its own way.
proc slew_violator_names {listing} {
  report_check_types -max_slew -violators > $listing
  set stream [open $listing]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  foreach line $lines {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# The same pins as timer pins, found by their escaped names
proc slew_violator_pins {listing} {
  set pins {}
  foreach name [slew_violator_names $listing] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "slew report: pin $name not found"
    }
    lappend pins $pin
  }
  return $pins
}
