# txg_top electrical repair, legal placement and setup repair at SS
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(PART_LIB)

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/place
file mkdir $output_dir

read_db $build_dir/scan_stitch/txg_top.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/partition_latency.tcl
lead_partition_clocks
source $::env(FLOW_DIR)/top/stage_report.tcl
source $::env(FLOW_DIR)/top/fences.tcl

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $dont_use_cells
estimate_parasitics -placement

# A buffer at every port, then the wide fanouts (reset, read data, scan
# enable) and slew, then legalize. The functional constraints hold scan_en
# and test_mode at 0, and the resizer leaves ports and nets under case
# analysis alone. Both switch in shift mode, so the case analysis is lifted
# while they are buffered.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
# Wires over top_max_wire_length um get repeaters. The placement estimate
# kept the read data and configuration nets that run along the spine to the
# far partitions' pins within the slew limit, but extracted they reached up
# to 1.27 ns (run 10: 707 pins over the 320 ps limit at SS). 0 turns it off.
set max_wire_length [expr {[info exists ::env(TOP_MAX_WIRE_LENGTH)] ? $::env(TOP_MAX_WIRE_LENGTH) : 120}]
if {$max_wire_length > 0} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
set_case_analysis 0 $test_ports

# The columns of rows at the die's east and west edges are fences that hold
# the stream ports' buffers alone. Repair buffers that would otherwise move
# there from over a partition run long detours off the spine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu $partition_halo]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin] - $halo_dbu)}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax] + $halo_dbu)}]
  }
}
set port_groups [dict create]
foreach {side left right} [list west [$core xMin] $west_edge east $east_edge [$core xMax]] {
  set region [odb::dbRegion_create $block ports_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
  dict set port_groups $side [odb::dbGroup_create $region ports_$side]
}
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {![string match tx* [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set group [dict get $port_groups [expr {$x < $die_center ? "west" : "east"}]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isCore]} {
      $group addInst [$iterm getInst]
    }
  }
}

move_into_rows
join_fences
detailed_placement -max_displacement $displacement
report_stage placed

# Setup repair with a little margin, then legalize again
repair_timing -setup -setup_margin 20
move_into_rows
join_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_stage repaired
check_setup -verbose > $output_dir/check_setup.rpt

write_db $output_dir/txg_top.odb
