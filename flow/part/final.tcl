# txg_part filler, supply connections and the final database, netlist and parasitics
source [file dirname [info script]]/../common/open.tcl
# The detailed route, or the timing ECO's route (FINAL_FROM=eco, set by make)
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "detail_route"}]
read_db build/part/$final_from.odb
file mkdir build/part/final

# Each threshold flavor fills next to its own cells.
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db build/part/final/txg_part.odb
write_def build/part/final/txg_part.def
write_verilog build/part/final/txg_part.v
write_verilog -include_pwr_gnd build/part/final/txg_part_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/part/final/txg_part.spef
