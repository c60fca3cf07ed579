# txg_part timing view for one corner, and the abstract
source [file dirname [info script]]/../common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4
set corner $::env(VIEW_CORNER)
set output build/part/views
file mkdir $output

# One corner a session: with several loaded, the fast view would get the slow
# corner's clock-to-output.
foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_db build/part/final/txg_part.odb
read_spef build/part/final/txg_part.spef

# The top drives the model's ports, so the view has no driver.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name txg_part_$corner $output/txg_part_$corner.lib

if {$corner eq "ss"} {
  source [file dirname [info script]]/abstract.tcl
  write_partition_abstract $output/txg_part.lef
}
