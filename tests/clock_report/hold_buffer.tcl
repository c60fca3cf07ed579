# Hold buffers, counted against the requirements' limit of 10% of cell area
# repair_timing names its hold buffers holdN and the ECO's hold repair names
# its cells hold_fix_R_N. A buffer of either name, or any cell of the hold
# buffer masters (HBnxp67), counts, also when a later round resized it.
proc hold_buffer {name master} {
  set leaf [lindex [split $name /] end]
  if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    return 0
  }
  return [expr {[regexp {^hold\d+$} $leaf] || [regexp {^hold_fix_\d+_\d+$} $leaf] || [string match HB* $master]}]
}
