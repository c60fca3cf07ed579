# txg_part parasitics of the routed database, for the timing ECO. A session of
# its own, since extraction drops the router's patches from the database.
source [file dirname [info script]]/../common/open.tcl
read_db build/part/detail_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/part/detail_route.spef
