# txg_top global placement of the spine cells, the partitions fixed, timing driven at SS
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(PART_LIB)

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/global_place
file mkdir $output_dir

read_db $build_dir/scan_swap/txg_top.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/partition_latency.tcl
lead_partition_clocks
source $::env(FLOW_DIR)/top/stage_report.tcl

# Estimates: the platform's layer RC, signals and clock up to M7
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $dont_use_cells

# The north and south pins move to their cells once these have a first place.
# The stream pins stay level with their partition pins.
set density 0.60
global_placement -skip_io -density $density
source $::env(FLOW_DIR)/top/pins.tcl

# The timing-driven placer would keep the wire buffers of its first round,
# strung along nets that later move, and some then detour by 300 um. Repair
# after placement buffers the final nets instead.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# One tie cell beside each load, so that no constant runs across the die
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
report_stage global_place

write_db $output_dir/txg_top.odb
