# txg_top filler, the final database, DEF and netlist, and timing on extracted parasitics
source $::env(FLOW_DIR)/top/corners.tcl

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/final
file mkdir $output_dir

# The routing stage's database, or the ECO's route (FINAL_FROM, set by make)
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "detail_route"}]
read_db $build_dir/$final_from/txg_top.odb
source $::env(FLOW_DIR)/top/stage_report.tcl
source $::env(FLOW_DIR)/top/partition_latency.tcl

# The split clock gates and the partition clock branch's buffers were named
# after the nets that they drive, and a Verilog netlist can't hold a cell and
# a wire of one name (yosys stops on it). Such cells get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "final: $renamed cells renamed apart from their nets"

# Filler only: decap cells placed after routing can break spacing to wires.
# Each threshold flavor fills next to its own cells (the placer stops with
# DPL-0050 on RVT rows given LVT filler alone).
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $output_dir/txg_top.odb
write_def $output_dir/txg_top.def
write_verilog $output_dir/txg_top.v

# One set of extraction rules; its SPEF is read at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/txg_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/txg_top.spef
}
read_constraints
report_stage final ""
report_clock_latency -include_internal_latency > $output_dir/latency.rpt
report_register_latency $output_dir/registers.rpt

report_corners $output_dir/corners.rpt
