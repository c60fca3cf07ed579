# Layout picture of the placed top: partitions and the spine's cell density
read_db $::env(TOP_BUILD)/place/txg_top.odb

# At this scale single cells vanish, so the picture shows placement density.
# Without an area the off-screen view has no size yet and writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 0.5 $::env(TOP_BUILD)/place/txg_top.png
