# txg_part parasitics of a routed database (EXTRACT_FROM, set by make: the
# detailed route or an ECO round's route), for the next timing ECO round. A
# session of its own, since extraction drops the router's patches from the
# database.
source [file dirname [info script]]/../common/open.tcl
set from $::env(EXTRACT_FROM)
read_db build/part/$from.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/part/$from.spef
