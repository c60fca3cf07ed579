# txg_top parasitics of the routed database, for the timing ECO. A session of
# its own, since extraction drops the router's patches from the database.
source $::env(FLOW_DIR)/common/open.tcl
set build_dir $::env(TOP_BUILD)
file mkdir $build_dir/extract

read_db $build_dir/detail_route/txg_top.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/extract/txg_top.spef
