# Top power grid: spine rails and straps up to M6, M7 to M9 over the whole core

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channel cells: rails, M5 and M6 straps as in the partition.
# The M9 straps are the pins that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the partitions and land on their M6 pins, each VSS strap
# beside its VDD strap. M8 carries no signals, so it takes two fifths of its
# area at a 10 um pitch. M9 stands at half the bump pitch (50 um a rail), so
# every bump has a strap under it. With M7 at a 4.9 um spacing and M8 like
# M9 (1.6 um at 25 um), the drop reached 8.0% on VDD and 5.9% on VSS (run 10).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 6.064 -starts_with GROUND
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.68 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.0 -starts_with GROUND

# Cut pitches keep the V6 and V8 arrays at the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 onto their M6 pins
define_pdn_grid -name partition -macro -cells txg_part -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The partitions leave M6 open in their bands for the top's buses, where
# pdngen would carry the spine's M5 and M6 straps across them. Blockages over
# the partitions keep those straps to the spine while the grid is built.
set tech [ord::get_db_tech]
set blockages {}
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
