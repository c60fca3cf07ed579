# txg_part global route, with repair on the routed estimates
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
read_db build/part/cts.odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl
set_global_routing_layer_adjustment M2-M6 0.25

# A routing ring on M2 and M3 around each SRAM, 0.2 um wide, inside its
# 2 um placement halo, where no cell and no rail stands. The SRAM's own
# obstruction covers M1 to M4 up to its edge, and a net that crossed it on M5
# and dropped to M2 at its edge kept one spacing marker there through three
# routes (run 24). The SRAM's pins are on M4 and stay open.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ring [ord::microns_to_dbu 0.2]
set rings 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
  }
  incr rings
}
if {$rings != 8} {
  error "global route: $rings SRAMs found for the routing ring, 8 expected"
}
puts "global route: routing rings on M2 and M3 around $rings SRAMs"

global_route -congestion_iterations 50 -congestion_report_file build/part/reports/congestion.rpt -allow_congestion -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max > build/part/reports/grt_timing.txt
report_worst_slack -min >> build/part/reports/grt_timing.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file build/part/reports/congestion_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> build/part/reports/grt_timing.txt
report_worst_slack -min >> build/part/reports/grt_timing.txt
report_tns >> build/part/reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/part/reports/grt_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 1 >> build/part/reports/grt_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> build/part/reports/grt_timing.txt

check_antennas -report_file build/part/reports/grt_antenna.txt
write_guides build/part/route.guide
write_db build/part/global_route.odb
