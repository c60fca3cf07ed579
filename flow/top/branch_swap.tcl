# txg_top partitions' clock branch balanced again on the first ECO round's
# route (branch_swap), before the second round
#
# The first round balanced the branch on the detailed route's extraction,
# whose clock nets named as their drivers lost their SPEF nodes NET:N
# (STA-1652), the branch's nets among them. Read whole on the round's route,
# the branch came out 62 and 82 ps behind the spine's mean (run 19), and
# flavour swaps of its nine and five delay buffers would take only about
# 3.7 ps each. The delay buffers nearest each branch root come out, as many
# as leave the branch at or after the spine's mean (about 24 ps each at SS,
# as the first round measured them); their input net takes the root's pin,
# loses its wire and gets a new global route, and the second round's route
# routes it. The branch counts a partition's tree by the middle of its
# view's min and max clock tree paths, as the first round does.
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/partition_latency.tcl
source $::env(FLOW_DIR)/common/eco_repair.tcl
source $::env(FLOW_DIR)/top/buffer_edit.tcl
set_thread_count 8

set build_dir $::env(TOP_BUILD)
set from $::env(SWAP_FROM)
set output_dir $build_dir/branch_swap
file mkdir $output_dir

read_db $build_dir/$from/txg_top.odb
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/extract/$from.spef
}
set block [ord::get_db_block]

# The buffers ahead of a branch root, up to the partitions' root, nearest first
proc branch_chain {root} {
  set chain {}
  set inst $root
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "branch_swap: the chain ahead of [$root getName] has no driver"
    }
    set inst [[$net getFirstOutput] getInst]
    if {[$inst getName] eq "partition_clock_root"} {
      return $chain
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "branch_swap: [$inst getName] ([[$inst getMaster] getName]) ahead of [$root getName] is no buffer"
    }
    lappend chain $inst
  }
}

lassign [view_clock_tree_paths $::env(PART_LIB)] tree_min tree_max
set tree_middle [expr {($tree_min + $tree_max) / 2.0}]
set buffer_delay 24.0
set report [open $output_dir/branch_swap.txt w]
puts $report [format "partition view at SS: min_clock_tree_path %.1f ps, max_clock_tree_path %.1f ps, middle %.1f ps" \
  $tree_min $tree_max $tree_middle]
set branch_pins [dict create]
foreach iterm [partition_clock_pins] {
  dict lappend branch_pins [[[$iterm getNet] getFirstOutput] getInst] $iterm
}
proc branch_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    lappend arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::tree_middle}]
}

set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set before [cell_snapshot $block]
sta::find_timing -full_update
set spine [mean_clock_arrival core_clk slow]
set removed 0
set merged_nets {}
dict for {root iterms} $branch_pins {
  set branch [branch_arrival $iterms]
  set count [expr {max(0, int(floor(($branch - $spine) / $buffer_delay)))}]
  puts $report [format "%s: pins %.1f ps, registers %.1f ps, spine's mean %.1f ps: %d delay buffers out, about %.1f ps after" \
    [$root getName] [expr {$branch - $tree_middle}] $branch $spine $count [expr {$branch - $count * $buffer_delay}]]
  set chain [branch_chain $root]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex $chain $index]
    if {$buffer eq "" || ![string match BUFx4_* [[$buffer getMaster] getName]]} {
      error "branch_swap: [$root getName] has no delay buffer left at place $index of its chain"
    }
    set name [$buffer getName]
    set master_name [[$buffer getMaster] getName]
    lassign [remove_buffer $name] input_net output_name
    set merged_nets [lsearch -all -inline -exact -not $merged_nets $output_name]
    lappend merged_nets [get_full_name $input_net]
    puts $report "  $name ($master_name at the root's side) out; [get_full_name $input_net] takes its loads"
    incr removed
  }
}
puts "branch_swap: $removed delay buffers out"
foreach name $merged_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
file delete $output_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
if {[file exists $output_dir/congestion.rpt] && [file size $output_dir/congestion.rpt] > 0} {
  error "branch_swap: global route overflows, see $output_dir/congestion.rpt"
}
foreach name $merged_nets {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "branch_swap: net $name kept its wire"
  }
}
close $report
write_db $output_dir/txg_top.odb
