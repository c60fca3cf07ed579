# Timing, area and a picture of one database at the slow corner
source [file dirname [info script]]/open.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set output $::env(REPORT_DIR)
file mkdir $output

# Setup at SS
report_wns > $output/wns.txt
report_tns > $output/tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $output/worst_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $output/worst_endpoints.txt
check_setup -verbose > $output/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt

# Area, utilization and threshold flavours. Utilization counts cells, taps
# and macros over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
}
set stream [open $output/area.txt w]
puts $stream [format "core          %9.1f um2" $core_area]
puts $stream [format "cells         %9.1f um2  %d cells" $cell_area $cells]
puts $stream [format "taps          %9.1f um2" $tap_area]
puts $stream [format "macros        %9.1f um2" $macro_area]
puts $stream [format "utilization   %9.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $stream [format "flavour %-3s   %9d    %4.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $stream

# Placement and its estimated congestion (RUDY), without the supply nets.
# Below about 0.25 um a pixel the viewer leaves standard cells out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $output/congestion.png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $output/layout.png
