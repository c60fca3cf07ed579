# A lookup that takes every clock for a buffer leaf behind a buffer, as the
# top's ECO did before flow/top/late_leaves.tcl: check.tcl must fail on it
# (make late-leaves-check runs both).
proc late_leaf_group {clock_pin} {
  set leaf [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
  set leaf_inst [$leaf getInst]
  set parent_net [[$leaf_inst findITerm A] getNet]
  set parent [[$parent_net getFirstOutput] getInst]
  set leaves {}
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  return [dict create leaf $leaf_inst parent $parent leaves $leaves parent_output [$parent getName]/Y]
}
