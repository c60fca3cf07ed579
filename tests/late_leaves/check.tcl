# The late leaves' lookup (flow/top/late_leaves.tcl) on every clock shape of
# clock_shapes.v (openroad, from the repository root). LOOKUP names another
# file with the proc late_leaf_group, so that an older lookup can be run
# against the same shapes.
set project [file normalize [file dirname [info script]]/../..]
source $project/flow/common/platform.tcl
suppress_msg 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library [cell_libs SS] {
  read_liberty $library
}
read_verilog $project/tests/late_leaves/clock_shapes.v
link_design clock_shapes
create_clock -name clk -period 1000 [get_ports {clk clk_direct clk_port_leaf}]
sta::find_timing -full_update
if {[info exists ::env(LOOKUP)]} {
  source $::env(LOOKUP)
} else {
  source $project/flow/top/late_leaves.tcl
}

# register, expected leaf, parent, parent output and leaves; or a reason's start
set cases {
  {on_buffer_leaf leaf0 trunk_buffer trunk_buffer/Y {leaf0 leaf1 leaf2 leaf3}}
  {on_gated_leaf gated_leaf_buffer gate gate/GCLK {gated_leaf_buffer}}
  {on_gate "its clock comes from gate (ICGx1_ASAP7_75t_L), which is no buffer"}
  {on_port_leaf "the input net clk_port_leaf of its leaf port_leaf_buffer has no driving cell"}
  {on_port "its clock net clk_direct has no driving cell"}
}

set failed 0
foreach case $cases {
  set register [lindex $case 0]
  if {[catch {late_leaf_group [get_pins $register/CLK]} group]} {
    puts "late_leaves: FAIL, $register: the lookup stopped: $group"
    incr failed
    continue
  }
  if {[llength $case] == 2} {
    if {![dict exists $group reason] || [dict get $group reason] ne [lindex $case 1]} {
      puts "late_leaves: FAIL, $register: got {$group}, expected the reason '[lindex $case 1]'"
      incr failed
    }
    continue
  }
  lassign $case register leaf parent parent_output leaves
  if {[dict exists $group reason]} {
    puts "late_leaves: FAIL, $register: no group ([dict get $group reason])"
    incr failed
    continue
  }
  set got_leaves [lsort [lmap inst [dict get $group leaves] {$inst getName}]]
  set got [list [[dict get $group leaf] getName] [[dict get $group parent] getName] [dict get $group parent_output] $got_leaves]
  if {$got ne [list $leaf $parent $parent_output [lsort $leaves]]} {
    puts "late_leaves: FAIL, $register: got {$got}, expected {$leaf $parent $parent_output {$leaves}}"
    incr failed
    continue
  }
  # the wire delay is read at the parent's output pin
  if {[catch {get_property [get_pins $parent_output] arrival_max_rise} arrival] || $arrival eq ""} {
    puts "late_leaves: FAIL, $register: no arrival at $parent_output"
    incr failed
  }
}
if {$failed} {
  puts "late_leaves: FAIL, $failed of [llength $cases] shapes"
  exit 1
}
puts "late_leaves: pass, [llength $cases] shapes, a clock gate and ports among them"
