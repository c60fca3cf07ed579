# The partition's abstract: every layer that it routes on is blocked, but for
# M6 in the bands of a sixth of the height at each end, which the partition
# leaves to the top's buses. There the abstract keeps each M6 shape of its own,
# the supply straps and any signal wire. Obstructions stay on routing and cut
# layers; implant shapes follow the tap cells, and nothing at the top reads
# them.

proc write_partition_abstract {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set band [expr {[$die dy] / 6}]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] \
    [$die xMin] [expr {[$die yMin] + $band}] [$die xMax] [expr {[$die yMax] - $band}]
  write_abstract_lef $file

  set stream [open $file]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set kept {}
  set in_obstruction 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep_layer 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [expr {[[$tech findLayer $layer] getType] in {ROUTING CUT}}]
    }
    if {$keep_layer} {
      lappend kept $line
    }
  }
  set stream [open $file w]
  puts $stream [join $kept "\n"]
  close $stream
}
