# The partitions' own clock trees, as their views state them

# Insertion delay in ps from a partition view's max_clock_tree_path
proc partition_insertion_delay {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    error "$lib_file states no time unit"
  }
  if {![regexp {max_clock_tree_path;.*?values\s*\(\s*"([^"]*)"} $text -> values]} {
    error "$lib_file has no max_clock_tree_path on its clock pin"
  }
  set delay [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
  return [expr {$unit eq "ns" ? 1000.0 * $delay : $delay}]
}

# The rising min_clock_tree_path and max_clock_tree_path of a partition view, in ps
proc view_clock_tree_paths {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    error "$lib_file states no time unit"
  }
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no rising ${kind}_clock_tree_path on its clock pin"
    }
    lappend paths [expr {$unit eq "ns" ? 1000.0 * $value : $value}]
  }
  return $paths
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "txg_part"} {
      lappend pins [$inst findITerm core_clk]
    }
  }
  return $pins
}

# With ideal clocks before the tree the views time the partition ports from
# the clock pin with the partition's tree inside, so the pins are set ahead
# of the spine's registers by that delay, as the tree will place them.
proc lead_partition_clocks {} {
  set latency [partition_insertion_delay $::env(PART_LIB)]
  foreach iterm [partition_clock_pins] {
    set_clock_latency [expr {-$latency}] [get_pins [[$iterm getInst] getName]/core_clk]
  }
  puts "partition clock pins set [format %.0f $latency] ps ahead"
}
