# txg_part electrical repair and legal placement
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
read_db build/part/stitch.odb
set_dont_use_cells
read_sdc constraints/txg_part_func.sdc

# The functional constraints hold scan_en at 0, and repair leaves a constant
# net alone. Freed here, its tree is built like the reset's.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl
estimate_parasitics -placement

# A buffer at every port
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_suffix

# Slew, capacitance and long wires: the reset and scan enable trees come from here.
repair_design

detailed_placement

# Setup repair with a little margin, then legalize again
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

write_db build/part/place.odb
