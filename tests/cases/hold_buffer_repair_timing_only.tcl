# A hold buffer rule that knows only repair_timing's names, which must fail the hold buffer test
proc hold_buffer {name master} {
  set leaf [lindex [split $name /] end]
  return [expr {[regexp {^hold\d+$} $leaf] && [get_property [lindex [get_lib_cells */$master] 0] is_buffer]}]
}
