# txg_top floorplan: outline, partitions, taps, power grid and pins
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(PART_LIB)

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/floorplan
file mkdir $output_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PART_LEF)
read_verilog $build_dir/synth/txg_top.v
link_design txg_top

# Outline from the partition's size: two partitions and the spine across, two
# partitions and a channel down, a column of rows outside each partition
# for the stream ports' buffers, and a margin for the pins all round. Every
# edge sits on a grid of 1.728 um in x and 2.16 um in y (sites, rows and the
# M4 to M7 tracks all repeat on it), so a partition keeps its tracks and sites
# in either orientation.
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster txg_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set x_grid 1.728
set y_grid 2.16
# The spine is 31 columns of the grid (53.568 um). At 23 (39.744 um) its
# fences held 67 to 71% of cells after global route, and detailed routing
# left 57,489 markers after its first pass (run 9).
set spine_width [expr {31 * $x_grid}]
set channel [expr {5 * $y_grid}]
set margin_x [expr {3 * $x_grid}]
set margin_y [expr {2 * $y_grid}]
set edge_rows [expr {3 * $x_grid}]

set core_width [expr {2 * $part_width + $spine_width + 2 * $edge_rows}]
set core_height [expr {2 * $part_height + $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions in mirrored pairs, each master's west edge towards the spine.
# A partition is known by the stream that it drives (txN for port N).
# place_macro puts each one on the manufacturing grid and its pins on track.
set west_x [expr {$margin_x + $edge_rows}]
set east_x [expr {$west_x + $part_width + $spine_width}]
set south_y $margin_y
set north_y [expr {$margin_y + $part_height + $channel}]
set partition_places [dict create \
  0 [list $west_x $north_y MY] \
  1 [list $west_x $south_y MY] \
  2 [list $east_x $north_y R0] \
  3 [list $east_x $south_y R0]]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txg_part"} {
    continue
  }
  set stream_net [[$inst findITerm tx_tvalid] getNet]
  foreach bterm [$stream_net getBTerms] {
    regexp {^tx([0-3])_tvalid$} [$bterm getName] -> port
  }
  dict set partitions $port $inst
  lassign [dict get $partition_places $port] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
if {[dict size $partitions] != 4} {
  error "expected four txg_part instances driving tx0 to tx3, found [dict size $partitions]"
}

# Rows stop a halo short of each partition; taps in every row
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_DIR)/top/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/top/pins.tcl
source $::env(FLOW_DIR)/top/regions.tcl

# Outline and partition places
set report [open $output_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts $report [format "partition %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $part_width $part_height $spine_width $channel]
foreach port [lsort [dict keys $partitions]] {
  set inst [dict get $partitions $port]
  set box [$inst getBBox]
  puts $report [format "%s port %d %s at (%.3f, %.3f) to (%.3f, %.3f) um" \
    [$inst getName] $port [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report
report_design_area

write_db $output_dir/txg_top.odb
