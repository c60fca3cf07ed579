# OpenROAD session at the slow corner, or at the slow and fast corners
source [file dirname [info script]]/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

# A stage that repairs hold at the fast corner too sets open_fast_corner
# before sourcing this file: it then has the corners ss and ff, and repair
# keeps setup at SS and hold at both.
if {[info exists ::open_fast_corner] && $::open_fast_corner} {
  define_corners ss ff
  foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [cell_libs FF] $macro_libs] {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

# Cells that repair must not pick, once a design is loaded
proc set_dont_use_cells {} {
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}
