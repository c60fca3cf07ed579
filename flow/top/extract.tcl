# txg_top parasitics of a routed database (EXTRACT_FROM, set by make: the
# routing stage or an ECO round's route), for the next timing ECO round. A
# session of its own, since extraction drops the router's patches from the
# database.
source $::env(FLOW_DIR)/common/open.tcl
set build_dir $::env(TOP_BUILD)
set from $::env(EXTRACT_FROM)
file mkdir $build_dir/extract

read_db $build_dir/$from/txg_top.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/extract/$from.spef
