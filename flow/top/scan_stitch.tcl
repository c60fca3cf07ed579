# txg_top spine scan chains, stitched by location after global placement
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_nets.tcl
set_thread_count 4

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/scan_stitch
file mkdir $output_dir
read_db $build_dir/global_place/txg_top.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 32 to 42 take the core clock's flops and chain 43 the fabric
# clock's, so no chain changes clock and none needs a lockup latch. Ports 0
# to 31 pass through the partitions' own chains.
set chains {core_clk {32 33 34 35 36 37 38 39 40 41 42} fab_clk {43}}

# Clock port of a clock pin, through buffers, inverters and clock gates,
# and the clock gate next to the pin, if any
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [clock_source [$inst findITerm CLK]] clock gate
    if {![dict exists $chains $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict set flops [$inst getName] [list $inst $clock $gate]
  }
}

# A synchronizer's first stage is stitched right before its own second
# stage, so that it drives nothing outside the synchronizer and never ends a
# chain. The pair moves as one unit, at the second stage's place.
set units {}
foreach name [dict keys $flops] {
  lassign [dict get $flops $name] inst clock gate
  if {[regexp {_sync\.stage1} $name]} {
    continue
  }
  set members [list $inst]
  regsub {_sync\.stage2} $name {_sync.stage1} first
  if {$first ne $name && [dict exists $flops $first]} {
    set members [list [lindex [dict get $flops $first] 0] $inst]
  }
  lappend units [list $clock $gate $members]
}
foreach name [dict keys $flops] {
  regsub {_sync\.stage1} $name {_sync.stage2} second
  if {$second ne $name && ![dict exists $flops $second]} {
    error "$name has no second stage to precede"
  }
}

# Neighbours on a chain should share a clock gate: the gates' branches of the
# tree arrive up to 80 ps apart, and each hop between them needs hold
# buffers in shift. Each gate's flops, and the ungated ones, are taken in a
# serpentine over the die in strips of 5.4 um (west to east on even strips,
# back on odd ones); the groups follow one another from south to north by
# their first flop, and the order is cut into equal chains.
set strip [expr {round(5.4 * $dbu)}]

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-60s %s" chain clock flops first last]
dict for {clock ports} $chains {
  set groups [dict create]
  set count 0
  foreach unit $units {
    lassign $unit unit_clock gate members
    if {$unit_clock ne $clock} {
      continue
    }
    lassign [[lindex $members end] getLocation] x y
    set row [expr {$y / $strip}]
    dict lappend groups $gate [list $row [expr {$row % 2 ? -$x : $x}] $members]
    incr count [llength $members]
  }
  set sorted_groups {}
  dict for {gate keyed} $groups {
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend sorted_groups [list [lindex $keyed 0 0] [lindex $keyed 0 1] $keyed]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $sorted_groups]] {
    lappend ordered {*}[lmap entry [lindex $group 2] {lindex $entry 2}]
  }
  set length [expr {($count + [llength $ports] - 1) / [llength $ports]}]

  foreach port $ports {
    set chain_units {}
    set flop_count 0
    while {[llength $ordered] > 0 && ($flop_count < $length || $port == [lindex $ports end])} {
      set unit [lindex $ordered 0]
      set ordered [lrange $ordered 1 end]
      lappend chain_units $unit
      incr flop_count [llength $unit]
    }
    if {[llength $chain_units] == 0} {
      error "chain $port has no flops"
    }

    # A flop that drives a port can't end a chain, or its net would join two
    # ports.
    set last [expr {[llength $chain_units] - 1}]
    while {$last >= 0 && [drives_port [lindex $chain_units $last end]]} {
      incr last -1
    }
    if {$last < 0} {
      error "every flop of chain $port drives a port"
    }
    set chain_units [concat [lreplace $chain_units $last $last] [list [lindex $chain_units $last]]]
    set members [concat {*}$chain_units]

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_undriven $tied
    puts $report [format "%-6d %-9s %6d  %-60s %s" $port $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report

# Every scan flop is on a chain
foreach name [dict keys $flops] {
  set inst [lindex [dict get $flops $name] 0]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "$name is on no chain"
  }
}

write_db $output_dir/txg_top.odb
