# The clock leaf of a register and the cells around it, for the late leaves'
# driver of the top's ECO rounds. Given a register's clock pin (an STA pin),
# returns a dict with
#   leaf           the buffer whose output clocks the pin
#   parent         the cell that drives the leaf's input: a buffer or a clock gate
#   parent_output  the STA name of that cell's output pin (Y of a buffer, GCLK of a gate)
#   leaves         every buffer that the parent's output net drives, the leaf among them
# or, where the clock does not come from a buffer behind a cell, a dict with
# reason alone, which says what stands there instead: the clock net has no
# driving cell (a port drives it), its driver is no buffer (a clock gate,
# say), or the leaf's input has no driving cell.
proc late_leaf_group {clock_pin} {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set leaf_output [$net getFirstOutput]
  if {$leaf_output eq "NULL"} {
    return [dict create reason "its clock net [$net getName] has no driving cell"]
  }
  set leaf [$leaf_output getInst]
  set master [[$leaf getMaster] getName]
  set leaf_input [$leaf findITerm A]
  if {![string match BUF* $master] || $leaf_input eq "NULL"} {
    return [dict create reason "its clock comes from [$leaf getName] ($master), which is no buffer"]
  }
  set parent_net [$leaf_input getNet]
  set parent_output [$parent_net getFirstOutput]
  if {$parent_output eq "NULL"} {
    return [dict create reason "the input net [$parent_net getName] of its leaf [$leaf getName] has no driving cell"]
  }
  set parent [$parent_output getInst]
  set leaves {}
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  return [dict create leaf $leaf parent $parent leaves $leaves \
    parent_output [$parent getName]/[[$parent_output getMTerm] getName]]
}
