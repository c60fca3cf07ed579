# txg_part floorplan: outline, SRAM rows, rows and taps, pins
source [file dirname [info script]]/../common/open.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/part/synth.v
link_design txg_part
source [file dirname [info script]]/settings.tcl

# Outline. Die and core edges lie on a 2.16 um grid in y, a whole number of
# rows and M4 tracks, and on a 1.728 um grid in x, a whole number of sites and
# of M1, M3, M5 and M7 pitches.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs: banks 0 to 3 as columns from west to east, the low 128 bits in the
# north row and the high 128 bits in the south row, all upright so that their
# pins face west towards the spine. Each has a channel on its west side for the
# registers that drive it. Corners go on a 0.432 um grid in x (sites and the
# M1 to M5 pitches) and on the outline's 2.16 um grid in y.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
# Banks 1 to 3 get channels of $bank_channel for their own registers. Bank 0
# takes what is left, since its channel also carries every spine pin that
# faces an SRAM row north or south to the middle band: M2 to M4 are the SRAM's
# own and M6 is the top's over the rows' outer ends, so nothing crosses the
# SRAM westwards there.
set column_pitch [expr {$sram_width + $bank_channel}]
set channel [expr {$core_right - $core_x - $east_gap - 3 * $column_pitch - $sram_width}]
foreach inst $srams {
  if {![regexp {u_bank([0-3])_(low|high)} [$inst getName] -> bank half]} {
    error "cannot tell the bank of [$inst getName]"
  }
  set x [expr {floor(($core_x + $bank * $column_pitch + $channel) / 0.432) * 0.432}]
  if {$half eq "low"} {
    set y [expr {floor(($core_top - $sram_height) / 2.16) * 2.16}]
  } else {
    set y $core_y
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
puts "SRAM column pitch [format %.2f $column_pitch] um, west channel [format %.2f $channel] um"

# Rows are cut 2 um around each SRAM, so its halo takes no cells. End caps
# close every row segment, which puts a tap at both ends of the short rows
# in the channels.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
source [file dirname [info script]]/pins.tcl

write_db build/part/floorplan.odb
