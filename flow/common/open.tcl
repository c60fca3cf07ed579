# OpenROAD session at the slow corner
source [file dirname [info script]]/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}

# Cells that repair must not pick, once a design is loaded
proc set_dont_use_cells {} {
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}
