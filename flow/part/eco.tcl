# txg_part timing ECO on the routed database: slew, setup at SS and hold at
# SS and FF on extracted parasitics, and the router's last markers, then the
# changed nets routed again
source [file dirname [info script]]/../common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 8

# The flow's other stages repair at SS alone, where hold is easiest.
define_corners ss ff
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner ff $lib
}
read_db build/part/detail_route.odb
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl

# One set of extraction rules serves both corners.
read_spef -corner ss build/part/detail_route.spef
read_spef -corner ff build/part/detail_route.spef
report_worst_slack -max > build/part/reports/eco_timing.txt
report_worst_slack -min >> build/part/reports/eco_timing.txt
report_tns >> build/part/reports/eco_timing.txt

# Every instance's master and place before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Nets on new, resized or moved instances lose their wires, as do the nets
# of the router's remaining markers.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set markers [open build/part/reports/route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
close $markers
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc build/part/reports/eco_route_drc.rpt -verbose 1

write_db build/part/eco.odb
