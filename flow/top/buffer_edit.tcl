# A buffer taken out of a routed net: the wires of its input and output nets
# are taken off for a new route, its loads move to its input net, and it and
# its output net are deleted. The edits go through the timing network, which
# keeps its graph in step. Returns the input net, the output net's name and
# the number of loads moved.
proc remove_buffer {cell_name} {
  set input_net [get_nets -of_objects [get_pins $cell_name/A]]
  set output_net [get_nets -of_objects [get_pins $cell_name/Y]]
  foreach net [list $input_net $output_net] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
  }
  set loads [get_pins -of_objects $output_net -filter "direction == input"]
  foreach load $loads {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  delete_instance [get_cells $cell_name]
  set output_name [get_full_name $output_net]
  delete_net $output_net
  return [list $input_net $output_name [llength $loads]]
}
