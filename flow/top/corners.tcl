# txg_top sessions from the clock tree on: the slow and fast corners together
source $::env(FLOW_DIR)/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

# The SRAM has a typical view only, read at both corners. The provisional
# partition view is one file, read at both too.
define_corners slow fast
foreach {corner cells partition_lib} [list slow SS $::env(PART_LIB) fast FF $::env(PART_LIB_FAST)] {
  foreach lib [concat [cell_libs $cells] $macro_libs [list $partition_lib]] {
    read_liberty -corner $corner $lib
  }
}

proc set_dont_use_cells {} {
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

# Estimates: the platform's layer RC, signals up to M7. M8 and M9 carry power
# only, but get the extraction rules' resistance so that grid analysis runs.
# The clock routes on M4 to M7 and is estimated on M5 (19 ohm/um, where the
# platform takes 51). Routed on M2 and M3 as well, the spine's tree came out
# 60 ps slower than estimated at FF, and the partitions' branch, which is
# mostly long wire on the upper layers, did not.
proc set_estimates {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Repair margins from the tree on. Setup and hold move by a few ps from the
# estimates to extraction. Hold repair may exceed the resizer's default of
# 20% new buffers: the minimum port budgets of 0 against the tree's mean,
# with 5% OCV on 600 ps of insertion, ask for about 50 ps at every
# registered input, and the scan hops between gated groups add more.
set setup_margin 20
set hold_margin 8
set hold_buffer_percent 30

# Sessions after the tree: port budgets follow the tree's mean arrival, and
# scan enable is free so that the shift paths keep their hold repair.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
