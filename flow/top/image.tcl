# Layout picture of the top at one stage: placement density, or the routed top
set stage $::env(IMAGE_STAGE)
read_db $::env(TOP_BUILD)/$stage/txg_top.odb

# Without an area the off-screen view has no size yet and writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# At this scale single cells vanish, so the placed picture shows density.
# The routed one shows the signal wires over the partitions' outlines.
if {$stage eq "place"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  set resolution 0.5
} else {
  gui::set_display_controls "Instances/Physical/*" visible false
  set resolution 0.8
}
save_image -area $area -resolution $resolution $::env(TOP_BUILD)/$stage/txg_top.png
