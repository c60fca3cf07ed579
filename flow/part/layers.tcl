# txg_part routing layers, for placement and every routing step

set_routing_layers -signal $signal_layers -clock $clock_layers

# M6 in the north and south bands is left to the top's buses.
set band_top [expr {$die_height - $band_height}]
set_global_routing_region_adjustment [list 0 0 $die_width $band_height] -layer M6 -adjustment 1.0
set_global_routing_region_adjustment [list 0 $band_top $die_width $die_height] -layer M6 -adjustment 1.0
