# txg_top placement of the spine cells, the partitions fixed, timing driven at SS
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(PART_LIB)

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/place
file mkdir $output_dir

read_db $build_dir/floorplan/txg_top.odb
read_sdc $::env(TOP_SDC)

# Estimates: the platform's layer RC, signals and clock up to M7. M8 and M9 carry
# power only, but get the extraction rules' resistance so that grid analysis runs.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $dont_use_cells

proc report_stage {stage} {
  set report $::output_dir/$stage.rpt
  estimate_parasitics -placement
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # Spine cells, taps and end caps apart
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set stream [open $report a]
  puts $stream "violating endpoints [sta::endpoint_violation_count max]"
  puts $stream [format "spine cells %d, %.1f um2" $cells $area]
  close $stream
}

# The north and south pins move to their cells once these have a first place.
# The stream pins stay level with their partition pins.
set density 0.60
global_placement -skip_io -density $density
source $::env(FLOW_DIR)/top/pins.tcl

global_placement -timing_driven -routability_driven -density $density

# One tie cell beside each load, so that no constant runs across the die
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
report_stage global_place

# Buffer the wide fanouts (reset, read data) and fix slew, then legalize. The
# functional constraints hold scan_en and test_mode at 0, and the resizer
# leaves nets under case analysis alone. Both switch in shift mode, so the
# case analysis is lifted while their nets are buffered.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# New buffers and the few gates that no fence claimed are free, and the
# legalizer keeps free cells out of every fence. A free cell that lands
# inside a fence joins it and stays where the repair put it.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# Buffers that the timing-driven placer puts on long wires can land over a
# partition, up to a partition's width (131 um) from the spine. Level with the
# north fences the nearest free rows lie below them, up to 160 um away.
set displacement {140 170}
join_fences
detailed_placement -max_displacement $displacement
report_stage placed

# Setup repair with a little margin, then legalize again
repair_timing -setup -setup_margin 20
join_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_stage repaired
check_setup -verbose > $output_dir/check_setup.rpt

write_db $output_dir/txg_top.odb
