# txg_part global placement, timing driven at the slow corner
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
read_db build/part/scan_swap.odb
set_dont_use_cells
read_sdc constraints/txg_part_func.sdc
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db build/part/global_place.odb
