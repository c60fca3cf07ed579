# txg_top clock trees, then setup and hold repair with propagated clocks at SS and FF
source $::env(FLOW_DIR)/top/corners.tcl

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/cts
file mkdir $output_dir

read_db $build_dir/place/txg_top.odb
set_dont_use_cells
read_sdc $::env(TOP_SDC)
set_estimates
source $::env(FLOW_DIR)/top/stage_report.tcl
source $::env(FLOW_DIR)/top/fences.tcl
source $::env(FLOW_DIR)/top/partition_latency.tcl

set block [ord::get_db_block]

# The tree builder balances a sink with an insertion delay on a macro tree of
# its own, with the clock gates (whose branches count as such delays). With
# the partitions on that tree too the spine's registers spread over 420 ps.
# The partitions' clock pins are therefore cut off while the spine's tree is
# built, and get a branch of their own from the clock port, balanced among
# the four.
set clock_port [$block findBTerm core_clk]
set partition_pins [partition_clock_pins]
foreach pin $partition_pins {
  $pin disconnect
}

# A read buffer's half has one clock gate for its 256 registers, which the
# builder reaches through three levels of buffers. The gate's clock pin is
# then about 210 ps ahead of the registers' mean, and its enable, which comes
# from the read port's budget of 510 ps, missed the gating check by 100 ps.
# Gates of more than 64 registers are split by location into clones of 64 at
# most, which the builder reaches through two levels, and every gate takes
# the clock buffers' flavour, whose setup is 15 ps shorter. Clones of 32
# still got two levels of buffers, with twice the load on the enable.
# The tree is built of SLVT buffers, as the partition's is: the flat
# insertion delay must stay under 600 ps, and the skew trim below brings
# every group up to the latest one, so the tree's own depth sets it.
set clock_flavour SL
set db [ord::get_db]
set split_size 64
set split_report [open $output_dir/clock_gates.rpt w]
foreach gate [$block getInsts] {
  set master_name [[$gate getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$clock_flavour master_name
  $gate swapMaster [$db findMaster $master_name]
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $split_size} {
    continue
  }
  set count [expr {([llength $sinks] + $split_size - 1) / $split_size}]
  set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
  set per_clone [expr {([llength $sinks] + $count - 1) / $count}]
  for {set index 1} {$index < $count} {incr index} {
    set name [$gate getName]_split$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $name]
    [$clone findITerm GCLK] connect $net
    set members [lrange $sinks [expr {$index * $per_clone}] [expr {($index + 1) * $per_clone - 1}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $clone
    }
  }
  puts $split_report "[$gate getName]: [llength $sinks] registers, $count gates"
}
close $split_report
global_connect

set clock_root_buffer BUFx12_ASAP7_75t_$clock_flavour
set clock_buffers [list BUFx4_ASAP7_75t_$clock_flavour BUFx8_ASAP7_75t_$clock_flavour \
  BUFx12_ASAP7_75t_$clock_flavour]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable

# Long clock wires are buffered before the trim reads the groups' means:
# trimmed before the repair, the first target was 685.4 ps, set by a
# register 146 um from its leaf buffer, against 571.6 ps repaired first
# (placement estimates at SS), and the trim took 2,274 buffers against 1,776.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Skew trim. The builder balances the clock gates' branches against the
# ungated registers from estimates, and the groups' means came out 155 ps
# apart at SS: registers at the ports then miss the budgets' 47 ps, and the
# scan hops between groups need thousands of hold buffers. Each early group
# (a gate's registers, or an ungated leaf net's) gets buffers ahead of its
# gate or leaf buffer, up to the latest group's mean in the first round.
# A buffer adds 22 to 27 ps, so a group takes as many as fit below that
# target at 27 ps each, and the later rounds fill the rest: rounded at
# 24 ps a buffer, groups that took eight or so came out up to 28 ps past
# the target, which then rose from 553.2 to 581.4 and 593.5 ps in two
# rounds, and the whole tree with it.
proc flop_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $arrival core_clk slow] ? 1e12 * [dict get $arrival core_clk slow] : ""}]
}

# A gate's leaf nets count as one group, trimmed at the gate's clock pin. An
# ungated net's registers are a group of their own, trimmed at its driver's
# input where they are its only loads, else at their clock pins, so that a
# trim of one net delays no other load on it: with the repair of long clock
# wires ahead of the trim, a leaf net can drive a repeater (wire*) that
# feeds the latest registers, and trimmed at the leaf buffer's input, that
# group went from 553.2 to 628.7 ps in the second round. Trimmed at the
# clock pins of every net, the BUFx4 that then drives a whole leaf took the
# trim's target from 553.2 to 581.4 and 593.5 ps in the next rounds.
# Returns the groups' arrivals; ::group_pins holds the pins where each group
# is trimmed, and ::group_site the cell beside which its buffers go. The
# pins are looked up one name at a time: get_pins on a list of these names
# escapes their brackets twice and finds none (STA-0363).
proc clock_groups {} {
  set groups [dict create]
  set ::group_pins [dict create]
  set ::group_site [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrivals {}
    set pins {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/CLK
        set arrival [flop_arrival $iterm]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }

    set upper [$driver getInst]
    while {![string match ICG* [[$upper getMaster] getName]]} {
      set input [$upper findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set upper [[[$input getNet] getFirstOutput] getInst]
    }
    if {[string match ICG* [[$upper getMaster] getName]]} {
      set key [$upper getName]/CLK
      dict set ::group_pins $key [list $key]
      dict set ::group_site $key $upper
    } elseif {$loads == [llength $pins] && [[$driver getInst] findITerm A] ne "NULL"} {
      set key [[$driver getInst] getName]/A
      dict set ::group_pins $key [list $key]
      dict set ::group_site $key [$driver getInst]
    } else {
      set key [$net getName]
      dict set ::group_pins $key $pins
      dict set ::group_site $key [$driver getInst]
    }
    dict lappend groups $key {*}$arrivals
  }
  return $groups
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trim_buffer BUFx4_ASAP7_75t_$primary_suffix
set trim_step 27.0
set trim_report [open $output_dir/trim.rpt w]
set target 0.0
set trimmed [dict create]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set means [dict map {group arrivals} [clock_groups] {
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }]
  # What the last round's buffers added, where a group kept its name
  set steps {}
  dict for {group before} $trimmed {
    if {[dict exists $means $group]} {
      lassign $before mean count
      lappend steps [expr {([dict get $means $group] - $mean) / $count}]
    }
  }
  if {[llength $steps]} {
    set steps [lsort -real $steps]
    puts $trim_report [format "  the last round's buffers added %.1f to %.1f ps each, median %.1f ps (%d groups)" \
      [lindex $steps 0] [lindex $steps end] [lindex $steps [expr {[llength $steps] / 2}]] [llength $steps]]
  }
  set target [expr {max($target, [tcl::mathfunc::max {*}[dict values $means]])}]
  set inserted 0
  set trimmed [dict create]
  dict for {group mean} $means {
    set count [expr {int(floor(($target - $mean) / $trim_step))}]
    if {$count > 0} {
      dict set trimmed $group [list $mean $count]
    }
    lassign [[dict get $group_site $group] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $trim_buffer -load_pins [lmap name [dict get $group_pins $group] {get_pins $name}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_trim_${round}_$inserted -net_name clock_trim_${round}_$inserted
      incr inserted
    }
  }
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts $trim_report [format "round %d: %d groups, target %.1f ps, spread %.1f ps, %d buffers" \
    $round [dict size $means] $target $spread $inserted]
  set sorted [lsort -real -decreasing -stride 2 -index 1 $means]
  foreach {group mean} [concat [lrange $sorted 0 19] [lrange $sorted end-9 end]] {
    puts $trim_report [format "  %.1f ps %s" $mean $group]
  }
  flush $trim_report
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
close $trim_report

# Partition branch: a root beside the clock pin, and a tap on the spine's
# axis level with each pair of clock pins, north and south. The builder
# stops on a second run here (CTS-0065), and four sinks need no more.
set core [$block getCoreArea]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
proc clock_buffer {name x y input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $inst
}
set partition_root [clock_buffer partition_clock_root $pin_x [expr {[$core yMax] - 2000}] [$clock_port getNet] {}]
set taps [dict create]
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend taps [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}] $pin
}
# The spine's branch is every load of the clock port's net but the
# partitions' root: the builder hangs the ungated registers' tree and the
# gates' tree on the port apart, and after the wire repair both sit behind a
# repeater. A delay taken at one root alone (the last load of the port's net
# right after the builder, as before) left the ungated registers' tree 50 ps
# early in run 18's first try, and its port registers missed setup by 14 ps.
set branch_roots [dict create spine ""]
dict for {side pins} $taps {
  lassign [[lindex $pins 0] getAvgXY] found x y
  dict set branch_roots $side [clock_buffer partition_clock_$side $pin_x $y \
    [[$partition_root findITerm Y] getNet] $pins]
}
estimate_parasitics -placement
repair_clock_nets

# Propagated clocks and the port budgets that follow the tree's mean arrival
read_constraints
estimate_parasitics -placement

# The partitions' flops must see the clock when the spine's registers do, at
# the slow corner. Each branch that is early by more than 15 ps gets a buffer
# (about 24 ps) ahead of its root, until none is.
set partition_delay [partition_insertion_delay $::env(PART_LIB)]
proc branch_arrival {branch} {
  if {$branch eq "spine"} {
    return [mean_clock_arrival core_clk slow]
  }
  set arrivals {}
  foreach iterm [dict get $::taps $branch] {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    lappend arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::partition_delay}]
}
set delay_buffer BUFx4_ASAP7_75t_$primary_suffix
set balance_report [open $output_dir/balance.rpt w]
for {set step 0} {$step < 60} {incr step} {
  set arrivals [dict map {branch root} $branch_roots {branch_arrival $branch}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts $balance_report "step $step: [join [lmap {branch time} $arrivals {format "%s %.1f ps" $branch $time}] {, }]"
  flush $balance_report
  set early [dict filter $arrivals script {branch time} {expr {$time < $latest - 15}}]
  if {[dict size $early] == 0} {
    break
  }
  foreach branch [dict keys $early] {
    if {$branch eq "spine"} {
      set loads {}
      foreach iterm [[$clock_port getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_root"} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [$partition_root getLocation] x y
    } else {
      set root [dict get $branch_roots $branch]
      set loads [get_pins [$root getName]/A]
      lassign [$root getLocation] x y
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_${branch}_$step -net_name clock_delay_${branch}_$step
  }
  estimate_parasitics -placement
}
close $balance_report
report_clock_latency -include_internal_latency > $output_dir/latency.rpt
report_register_latency $output_dir/registers.rpt
report_stage built
write_db $output_dir/tree.odb

move_into_rows
join_fences
detailed_placement -max_displacement $displacement

# Setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_percent
move_into_rows
join_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
report_stage repaired

write_db $output_dir/txg_top.odb
