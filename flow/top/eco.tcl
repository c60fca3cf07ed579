# txg_top timing ECO on the routed database, first part: the north clock and
# reset pins onto M5 tracks, the early port registers' clocks delayed, then
# slew, setup and hold repaired on extracted parasitics. Only the new and
# changed cells move, and only their nets get a new global route;
# flow/top/eco_route.tcl then routes every net in detail along the guides.
# A round (ECO_NAME, set by make: eco to eco5) starts from the detailed
# route, the round before's route or the flavour swaps on it (ECO_FROM), and
# its extracted parasitics.
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/eco_repair.tcl
source $::env(FLOW_DIR)/top/buffer_edit.tcl
source $::env(FLOW_DIR)/top/late_leaves.tcl
set_thread_count 8
source $::env(FLOW_DIR)/top/fences.tcl

set build_dir $::env(TOP_BUILD)
set from $::env(ECO_FROM)
set round $::env(ECO_NAME)
set output_dir $build_dir/$round
file mkdir $output_dir

read_db $build_dir/$from/txg_top.odb

# Partitions from the current abstract
# The instances take the abstract's master, read as a library of its own
# name beside the one they were placed with. From the second round on the
# database already holds that library, so read_lef only warns and the
# instances keep the abstract that the first round read. Within one build
# that is the same file, since every stage's sum covers the views.
file copy -force $::env(PART_LEF) $output_dir/txg_part_views.lef
read_lef -library $output_dir/txg_part_views.lef
set partition_master [[[ord::get_db] findLib txg_part_views] findMaster txg_part]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "txg_part" && ![$inst swapMaster $partition_master]} {
    error "ECO: [$inst getName] does not take the new abstract"
  }
}
set_dont_use_cells

# Parasitics ahead of the constraints
# The SDC picks each port budget's reference register from the clock
# arrivals that it reads, so it follows the parasitics, as in sign-off. The
# first two rounds read it ahead of them, on placement estimates, and took a
# reference up to 12.7 ps off sign-off's; they are kept as they ran.
set_estimates
if {$round in {eco eco2}} {
  read_constraints
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/extract/$from.spef
}
set block [ord::get_db_block]

# Long clock wires without the tree's rule (from the fifth round on)
# Run 21's route laid the 133 um M5 wire from wire22068 to wire22067, ahead
# of the eleven late leaves, between long data wires to the second
# partition's pins: of its 32.6 fF, 25.5 fF coupled to them (9.0 fF to
# net17946, 8.0 fF to net18012, 5.4 fF to net20525 in run 21's extraction),
# and it read 70.8 ps with 215 ps of slew at SS, 10 ps more than after the
# third round's route on the same guides. The tree stage gave its own nets a
# rule of double spacing (CTS_NDR_*); this net, made by the resizer after the
# tree, never had one. In the same extraction the tree's ruled clock nets
# over 60 um couple 0.02 to 0.49 fF for each fF of ground capacitance, the
# unruled ones over 100 um 1.0 to 3.6 (net22056).
# From the fifth round on, a clock net without a rule whose pins span more
# than 100 um and whose latest load sees more than 150 ps of slew at SS
# takes the tree's rule once its global route stands, so that the detailed
# route keeps the next track on each side free. Ahead of the repairs, this
# session reads it with its coupling cut to half its ground capacitance (at
# most, the largest share that those ruled nets show), in a copy of the
# extraction: the late leaves then come earlier, and the repairs below
# (setup, hold, the port registers' clocks) see them so.
# Slews are read before the constraints, which take their port budgets from
# the clock arrivals, so that the budgets follow the copy.
proc long_unruled_clock_nets {block report_file} {
  set report [open $report_file w]
  set picked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= 100.0} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "ECO: the timer has no pin $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    set picks [expr {$worst > 150.0}]
    puts $report [format "%s: pins over %.1f um, %.1f ps of slew at SS at %s, %s" [$net getName] $span $worst $worst_pin \
      [expr {$picks ? "takes the tree's rule" : "kept as it is"}]]
    if {$picks} {
      lappend picked [$net getName]
    }
  }
  close $report
  return $picked
}
# A copy of the extraction in which each named net's coupling capacitance,
# grounded by the timer, is cut to half its ground capacitance at most.
proc write_ruled_spef {spef_file nets out_file report_file} {
  set wanted [dict create]
  foreach name $nets {
    dict set wanted $name 1
  }
  set indices [dict create]
  set in [open $spef_file]
  set out [open $out_file w]
  set report [open $report_file a]
  set header 1
  set section ""
  set copied 0
  while {[gets $in line] >= 0} {
    if {$header} {
      if {![string match {[*]D_NET *} $line]} {
        if {[regexp {^[*]([0-9]+) (\S+)$} $line -> index name] && [dict exists $wanted $name]} {
          dict set indices "*$index" $name
        }
        puts $out $line
        continue
      }
      set header 0
    }
    # A picked net's lines are kept with their kind (a ground or a coupling
    # capacitance, or other) until its end, when its totals are known.
    if {$section eq "" && [string match {[*]D_NET *} $line] && [dict exists $indices [lindex $line 1]]} {
      set section [list [list other $line]]
      set in_caps 0
      set ground 0.0
      set coupling 0.0
      continue
    }
    if {$section eq ""} {
      puts $out $line
      continue
    }
    set kind other
    if {[string match {[*]CAP*} $line]} {
      set in_caps 1
    } elseif {[string match {[*]*} $line]} {
      set in_caps 0
    } elseif {$in_caps && [llength $line] == 3} {
      set kind ground
      set ground [expr {$ground + [lindex $line 2]}]
    } elseif {$in_caps && [llength $line] == 4} {
      set kind coupling
      set coupling [expr {$coupling + [lindex $line 3]}]
    }
    lappend section [list $kind $line]
    if {![string match {[*]END*} $line]} {
      continue
    }
    set factor [expr {$coupling > 0.0 ? min(1.0, 0.5 * $ground / $coupling) : 1.0}]
    foreach entry $section {
      lassign $entry kind text
      if {$kind eq "coupling"} {
        set text [format "%s %s %s %g" {*}[lrange $text 0 2] [expr {[lindex $text 3] * $factor}]]
      }
      puts $out $text
    }
    set name [dict get $indices [lindex [lindex [lindex $section 0] 1] 1]]
    puts $report [format "%s read with %.2f of its coupling: %.2f fF ground, %.2f fF coupling" $name $factor \
      [expr {$ground * 1e3}] [expr {$coupling * 1e3}]]
    set section ""
    incr copied
  }
  close $in
  close $out
  close $report
  if {$copied != [llength $nets]} {
    error "ECO: [llength $nets] nets to read with less coupling, $copied found in $spef_file"
  }
}
proc apply_clock_rule {block nets} {
  set rule ""
  foreach candidate [$block getNonDefaultRules] {
    if {[string match CTS_NDR_* [$candidate getName]]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    error "ECO: no rule of the tree stage (CTS_NDR_*) in the database"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: clock net $name, picked for the tree's rule, is gone"
    }
    $net setNonDefaultRule $rule
  }
  puts "ECO: [llength $nets] long clock nets take [$rule getName] (double spacing)"
}
set ruled_nets {}
if {$round ni {eco eco2 eco3 eco4}} {
  set ruled_nets [long_unruled_clock_nets $block $output_dir/long_clock_nets.txt]
  if {[llength $ruled_nets] > 0} {
    write_ruled_spef $build_dir/extract/$from.spef $ruled_nets $output_dir/ruled_model.spef \
      $output_dir/long_clock_nets.txt
    foreach corner {slow fast} {
      read_spef -corner $corner $output_dir/ruled_model.spef
    }
  }
}
if {$round ni {eco eco2}} {
  read_constraints
}

# Nets named as an instance
# The tree stage named the partitions' branch nets and the split clock
# gates' output nets after the cells that drive them. In the SPEF, a node
# NET:N of such a net reads as pin N of that cell, which the timer does not
# find (STA-1652), and the wire pieces at those nodes are lost: run 18's
# detailed route lost 4,390 nodes so, on the partitions' branch and the split
# gates' nets (sta on its extraction). Such a net takes the suffix _net once
# the parasitics are read, which keeps them in this session, and the next
# extraction writes the new name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "ECO: net $name, named as an instance, cannot take the name ${name}_net"
  }
  incr renamed
}
puts "ECO: $renamed nets named as an instance renamed"

proc report_eco_timing {heading mode} {
  set stream [open $::output_dir/eco_timing.txt $mode]
  puts $stream $heading
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      puts $stream [format "  %s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
  close $stream
}
report_eco_timing "before the ECO" w

# The global router starts from the detailed route's guides, kept in the
# database, and routes again only the nets that the ECO changes. Every cell's
# master and place are kept, to find those nets.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set before_eco [cell_snapshot $block]

# North pins on M5 tracks
# The clock and reset pins were placed at the spine's centre off the M5
# track grid, so their routed wires stood 12 nm from the pin shapes
# (M5.S.1). A pin off its track moves to the nearest one, and its net loses
# its wire.
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
set track_xs [$grid getGridX]
foreach name {core_clk core_rst_n} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set best [lindex $track_xs 0]
      foreach x $track_xs {
        if {abs($x - $center) < abs($best - $center)} {
          set best $x
        }
      }
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set layer [$box getTechLayer]
      set y_min [$box yMin]
      set y_max [$box yMax]
      if {$best == $center} {
        continue
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$best - $half}] $y_min [expr {$best + $half}] $y_max
      if {[[$bterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$bterm getNet] getWire]
      }
      puts [format "ECO: %s from x %.3f to %.3f um" $name [ord::dbu_to_microns $center] [ord::dbu_to_microns $best]]
    }
  }
}

# Partition branch and early registers, on extracted parasitics (first round)
# The tree stage balances the partitions' branch on placement estimates,
# which read its long upper-layer wires about 45 ps slower than extraction
# (run 18: the pins at 199 to 212 ps estimated, 149 to 155 ps extracted),
# and it counts a partition's tree by the view's max_clock_tree_path. Flat
# (run 18, routed top), the partitions' registers were then clocked 108 ps
# before the spine's (medians 417 and 526 ps, late at SS), against 100 ps of
# allowed skew. Here each branch counts a partition's tree by the middle of
# the view's min_clock_tree_path and max_clock_tree_path, and takes a delay
# buffer (BUFx4, about 24 ps at SS) ahead of its root until it is no longer
# ahead of the spine's mean: rounded up, since flat timing read the
# partitions' registers a further 26 ps earlier than this count does (a
# faster partition pin on its own parasitics, and the tree's late tail).
# The tree stage's skew trim counts only scan flops, so the reset
# synchronisers' registers stayed 110 to 140 ps ahead of the mean (run 18):
# any register more than 30 ps ahead of its clock's mean gets a chain of
# delay buffers of its own at its clock pin, one for each 25 ps.

# A chain of count delay buffers (BUFx4) at location ahead of loads, named
# NAME_0 (nearest the loads) and on. The new buffer's and net's names get a
# number appended, so both are found from a sink, and the next buffer drives
# the new one's input.
proc branch_delay_chain {name loads location count} {
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name ${name}_$stage -net_name ${name}_${stage}_net
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    $net setSigType CLOCK
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set loads [get_pins [$buffer getName]/A]
  }
}
if {$round eq "eco"} {
  source $::env(FLOW_DIR)/top/partition_latency.tcl
  set balance_report [open $output_dir/branch_balance.txt w]
  lassign [view_clock_tree_paths $::env(PART_LIB)] tree_min tree_max
  set tree_middle [expr {($tree_min + $tree_max) / 2.0}]
  puts $balance_report [format "partition view at SS: min_clock_tree_path %.1f ps, max_clock_tree_path %.1f ps, middle %.1f ps" \
    $tree_min $tree_max $tree_middle]
  set branch_pins [dict create]
  foreach iterm [partition_clock_pins] {
    dict lappend branch_pins [[[$iterm getNet] getFirstOutput] getInst] $iterm
  }
  for {set step 0} {$step < 8} {incr step} {
    sta::find_timing -full_update
    set spine [mean_clock_arrival core_clk slow]
    set early 0
    dict for {root iterms} $branch_pins {
      set arrivals {}
      foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/core_clk]
        lappend arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
      }
      set branch [expr {1e12 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $tree_middle}]
      puts $balance_report [format "step %d: %s, pins %.1f ps, registers %.1f ps, spine's mean %.1f ps" $step \
        [$root getName] [expr {$branch - $tree_middle}] $branch $spine]
      if {$branch < $spine} {
        incr early
        lassign [$root getLocation] x y
        branch_delay_chain branch_delay_[$root getName]_$step [get_pins [$root getName]/A] \
          [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] 1
      }
    }
    if {$early == 0} {
      break
    }
  }
  if {$early} {
    error "ECO: the partitions' branch is still ahead of the spine after $step buffers"
  }
  close $balance_report

  set early_report [open $output_dir/early_registers.txt w]
  sta::find_timing -full_update
  set chains 0
  foreach clock_name {core_clk fab_clk} {
    set mean [mean_clock_arrival $clock_name slow]
    foreach pin [get_pins -hierarchical */CLK] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals $clock_name slow]} {
        continue
      }
      set arrival [expr {1e12 * [dict get $arrivals $clock_name slow]}]
      if {$arrival >= $mean - 30.0} {
        continue
      }
      set count [expr {max(1, int(round(($mean - $arrival) / 25.0)))}]
      lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
      branch_delay_chain early_clock_delay_$chains [list $pin] \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $count
      puts $early_report [format "%s: %.1f ps at SS against %s's mean %.1f ps, behind %d buffers (early_clock_delay_%d_*)" \
        [get_full_name $pin] $arrival $clock_name $mean $count $chains]
      incr chains
    }
  }
  close $early_report
  puts "ECO: $chains registers behind delay buffers of their own"
  sta::find_timing -full_update
  report_eco_timing "after the partitions' branch and the early registers" a
}

# Registers far from their clock leaf (from the second round on)
# The tree builder hung run 15's u_spine.opening[1] on a leaf buffer 146 um
# away: its clock pin saw 255.9 ps of slew at TT (the limit is 60 ps), and
# the wire's 83 ps at FF, with the hold time that the slew gave, cost its
# scan hop 20.9 ps of hold. A register whose clock pin sees more than 60 ps
# at SS moves halfway from its leaf buffer to the driver of its data input,
# and the legalizer takes it to the nearest free site. Its nets keep their
# old parasitics in this session, so its repairs read the old place; the
# next extraction reads the new. Run 16 added this step after run 15's first
# round, which is kept as it was.
# Moved halfway, four registers of the desc and dev routers stood 80 to
# 100 um from their leaf after the second round (run 19: 160.7 ps of clock
# slew at TT against 60), since their data came from further off, and two of
# them sit in a fence that ends 90 um from their leaf. From the third round
# on, such registers stay in place, and those of one leaf get a clock buffer
# (BUFx4) of their own at their centre, on the leaf's net: the wire's slew
# then falls on the buffer's input, which has no limit.
set moved_registers {}
set far_registers [dict create]
proc register_setup_slack {register} {
  set worst ""
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    set pin [get_pins -quiet [$register getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
if {$from ne "detail_route"} {
  set moved_report [open $output_dir/registers_moved.txt w]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 60.0 || ![get_property $pin is_register_clock]} {
      continue
    }
    set clock_iterm [sta::sta_to_db_pin $pin]
    set register [$clock_iterm getInst]
    set leaf [[$clock_iterm getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      error "ECO: the clock net of [$register getName] has no driver"
    }
    lassign [iterm_xy $leaf] x y
    set data [$register findITerm D]
    if {$round ni {eco eco2}} {
      dict lappend far_registers [[$clock_iterm getNet] getName] $pin
      puts $moved_report [format "%s: clock slew %.1f ps at SS, %.1f um from its leaf %s" [$register getName] $slew \
        [ord::dbu_to_microns [expr {abs([lindex [iterm_xy $clock_iterm] 0] - $x) + abs([lindex [iterm_xy $clock_iterm] 1] - $y)}]] \
        [[$leaf getInst] getName]]
      continue
    } elseif {$data ne "NULL" && [$data getNet] ne "NULL" && [[$data getNet] getFirstOutput] ne "NULL"} {
      lassign [iterm_xy [[$data getNet] getFirstOutput]] data_x data_y
      set x [expr {int(($x + $data_x) / 2)}]
      set y [expr {int(($y + $data_y) / 2)}]
    }
    # A register in a fence stays inside it.
    set group [$register getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set master [$register getMaster]
      set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
    }
    lassign [$register getLocation] old_x old_y
    $register setLocation [expr {int($x)}] [expr {int($y)}]
    lappend moved_registers $register
    puts $moved_report [format "%s: clock slew %.1f ps at SS, from (%.1f, %.1f) to (%.1f, %.1f) um before legalization" \
      [$register getName] $slew [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set far_buffers 0
  dict for {net_name pins} $far_registers {
    set count [llength $pins]
    set name far_clock_buffer_$far_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location [pins_centre $pins] \
      -buffer_name $name -net_name ${name}_net
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts $moved_report "$net_name: $count registers behind a clock buffer of their own ($name)"
    incr far_buffers
  }
  close $moved_report
  if {$far_buffers > 0} {
    sta::find_timing -full_update
  }
}

# Early port registers
# Registers on core_clk's port paths must be clocked within 5% of the
# period (47 ps) of their mean at every corner. Those more than 42 ps ahead
# of it at SS move to a buffer of their own, beside them, on the leaf that
# clocks them. The AHB-Lite ports are on fab_clk, and the partitions' pins
# are not registers.
proc core_data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![string match scan_* $name] && ![string match ahb_* $name]
        && $name ni {core_clk fab_clk test_mode core_rst_n fab_rst_n}} {
      lappend kept $port
    }
  }
  return $kept
}
# The registers are the endpoints of paths from the inputs and the
# startpoints of paths to the outputs, with the clock pin that launches or
# captures them.
proc register_clock_pin {pins} {
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
set port_clock_pins [dict create]
# Path objects do not outlive the next search, so each search's pins are
# taken at once.
set register_pins {}
foreach direction {-from -to} ports [list [core_data_ports [all_inputs]] [core_data_ports [all_outputs]]] \
    count {1 1000} {
  foreach path_end [find_timing_paths $direction $ports -group_path_count 50000 -endpoint_path_count $count \
      -unique_paths_to_endpoint] {
    lappend register_pins [[$path_end path] pins]
  }
}
foreach pins $register_pins {
  set endpoint [lindex $pins 0]
  set clock_pin ""
  if {[get_property $endpoint direction] eq "input" && [string first / [get_full_name $endpoint]] >= 0} {
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $cell ref_name] ne "txg_part"} {
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin is_register_clock]} {
          set clock_pin $cell_pin
        }
      }
    }
  }
  if {$clock_pin eq ""} {
    set clock_pin [register_clock_pin $pins]
    if {$clock_pin ne "" && [get_property [get_cells -of_objects $clock_pin] ref_name] eq "txg_part"} {
      set clock_pin ""
    }
  }
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
report_worst_slack -max > /dev/null
set arrivals {}
set sum 0.0
dict for {name pin} $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $pin $arrival]
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / max(1, [llength $arrivals])}]
set early_by_net [dict create]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival < $mean - 42.0} {
    dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_report [open $output_dir/port_clocks.txt w]
puts $clock_report [format "%d port registers, mean clock arrival %.1f ps at SS" [llength $arrivals] $mean]
# One BUFx4 took 11 ps off the earliest register's lead in run 11's ECO
# (592.8 to 603.7 ps against a mean of 692.3), and the trim chains' BUFx4
# take about 25 ps each at SS: a leaf gets a chain of them, one for each
# 25 ps by which its earliest register leads the mean by more than 15 ps.
set delayed 0
dict for {net_name pins} $early_by_net {
  set earliest $mean
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  set count [llength $pins]
  set location [pins_centre $pins]
  set stages [expr {max(1, int(round(($mean - $earliest - 15.0) / 25.0)))}]
  branch_delay_chain port_clock_delay_$delayed $pins $location $stages
  puts $clock_report [format "%s: %d registers, the earliest %.1f ps ahead, behind %d buffers (port_clock_delay_%d_*)" \
    $net_name $count [expr {$mean - $earliest}] $stages $delayed]
  incr delayed
}
close $clock_report
puts "ECO: $delayed clock leaves with early port registers"
report_eco_timing "after the port registers' clocks" a

# Late leaves behind a long wire (from the third round on)
# Run 19's latest port register, u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1],
# sat on one of eleven leaf buffers that wire22067, a BUFx16f of the resizer,
# drove over about 100 um of wire: the leaves came 566 to 589 ps at SS, 40 to
# 65 ps after the port registers' mean, which failed the port-register skew
# (75.3 ps at FF against 47.1), the flat skew at TT and FF (112.7 ps at FF
# against 100) and, as the capture clock of u_spine.u_dev_router.rready,
# hold at FF (-16.4 ps). Where the latest port register is more than 40 ps
# after the mean at SS and its leaf's input comes more than 30 ps after the
# driver of four or more leaves, a driver (BUFx16f) at the leaves' centre
# takes the wire's delay off them: tried on run 19's layout, 34 to 49 ps at
# SS, and hold at FF went from -15.6 to +1.8 ps. The device port inputs into
# these registers then missed setup by up to 36 ps at SS: their paths carry
# hold cells (225 ps at SS on dev_rid[7] to a write_select register) that
# the late clock had called for, and the step below that takes hold cells
# off setup misses, then setup repair, take it up.
if {$round ni {eco eco2}} {
  set late_report [open $output_dir/late_leaves.txt w]
  set latest ""
  set latest_arrival 0.0
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  set group [late_leaf_group $latest]
  if {[dict exists $group reason]} {
    puts $late_report [format "latest port register %s at %.1f ps at SS (mean %.1f ps): no driver added, since %s" \
      [get_full_name $latest] $latest_arrival $mean [dict get $group reason]]
    set leaves {}
    set wire_delay 0.0
  } else {
    set leaf_inst [dict get $group leaf]
    set parent [dict get $group parent]
    set leaves [dict get $group leaves]
    set wire_delay [expr {[get_property [get_pins [$leaf_inst getName]/A] arrival_max_rise]
      - [get_property [get_pins [dict get $group parent_output]] arrival_max_rise]}]
    puts $late_report [format "latest port register %s at %.1f ps at SS (mean %.1f ps), on %s behind %s, which drives %d leaves;\
      wire delay to its leaf %.1f ps" [get_full_name $latest] $latest_arrival $mean [$leaf_inst getName] [$parent getName] \
      [llength $leaves] $wire_delay]
  }
  if {[llength $leaves] >= 4 && $wire_delay > 30.0 && $latest_arrival > $mean + 40.0} {
    set before [dict create]
    set pins {}
    foreach leaf $leaves {
      dict set before [$leaf getName] [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
      lappend pins [get_pins [$leaf getName]/A]
    }
    set count [llength $leaves]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [pins_centre $pins] \
      -buffer_name late_leaves_drive -net_name late_leaves_drive_net
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    sta::find_timing -full_update
    foreach leaf $leaves {
      puts $late_report [format "%s: %.1f ps at SS, now %.1f ps" [$leaf getName] [dict get $before [$leaf getName]] \
        [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]]
    }
    puts "ECO: the latest port register's $count leaves behind a driver of their own"
  }
  close $late_report
  report_eco_timing "after the late leaves' driver" a
}

# Late port registers onto a nearer leaf (from the fourth round on)
# The third round of run 20 put u_spine.u_dev_router.gen_part[2].u_buffer.slot_slack[0][1],
# 100 um from its leaf, behind a clock buffer of its own at its place
# (far_clock_buffer_2): its clock slew passed, but the wire and the buffer
# made it the latest port register, 52.6 ps after the mean at SS in
# sign-off, against 47.1. A leaf buffer of the same tree stood 3.2 um from
# it, 46 ps earlier (531.4 against 577.6 ps at SS in this session). From the
# fourth round on, a port register more than 40 ps after the mean at SS takes
# its clock from the nearest leaf within 30 um whose output comes within 20 ps
# of the mean and that hangs below the same clock gate (or none), and a
# clock buffer left with no load goes. The nets whose loads change get a new
# global route, since the router's incremental mode follows each change of a
# pin's net. The first version took any leaf, and hung two of the descriptor
# router's port registers on a leaf behind a queue's clock gate; it was
# stopped before its route.
# The first cell up the tree from a clock driver that is not a buffer: a
# clock gate, or the clock's port.
proc clock_source {iterm} {
  while {1} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "ECO: clock net [$net getName] has neither a driving cell nor one port"
      }
      return "port [[lindex $ports 0] getName]"
    }
  }
}
proc register_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![dict exists $leaves [[$driver getInst] getName]]} {
      set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set leaves [[$driver getInst] getName] [list $driver $output]
    }
  }
  return $leaves
}
if {$round ni {eco eco2 eco3}} {
  set rehung_report [open $output_dir/late_registers.txt w]
  sta::find_timing -full_update
  set leaves [register_leaves]
  set reach [ord::microns_to_dbu 30.0]
  set rehung 0
  foreach entry $arrivals {
    set pin [lindex $entry 0]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $mean + 40.0} {
      continue
    }
    set clock_iterm [sta::sta_to_db_pin $pin]
    set old_net [$clock_iterm getNet]
    if {[$old_net getFirstOutput] eq "NULL"} {
      puts $rehung_report [format "%s: %.1f ps at SS (mean %.1f ps), left: its clock net %s has no driving cell" \
        [get_full_name $pin] $arrival $mean [$old_net getName]]
      continue
    }
    set old_driver [[$old_net getFirstOutput] getInst]
    set old_name [$old_driver getName]
    set source [clock_source [$old_net getFirstOutput]]
    lassign [iterm_xy $clock_iterm] x y
    set best ""
    set best_distance $reach
    dict for {name leaf} $leaves {
      lassign $leaf driver output
      if {[$driver getInst] eq $old_driver} {
        continue
      }
      lassign [iterm_xy $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $best_distance} {
        continue
      }
      set leaf_arrival [get_property $output arrival_max_rise]
      if {abs($leaf_arrival - $mean) <= 20.0 && [clock_source $driver] eq $source} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts $rehung_report [format "%s: %.1f ps at SS (mean %.1f ps), no leaf below %s within 30 um and 20 ps of the mean" \
        [get_full_name $pin] $arrival $mean $source]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [$best getNet]
    set note ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [string match far_clock_buffer_* $old_name]} {
      set note ", $old_name removed"
      dict unset leaves $old_name
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
    sta::find_timing -full_update
    puts $rehung_report [format "%s: %.1f ps at SS (mean %.1f ps) behind %s, below %s, now %.1f ps on %s, %.1f um away%s" \
      [get_full_name $pin] $arrival $mean $old_name $source \
      [get_property $pin arrival_max_rise] [[$best getInst] getName] [ord::dbu_to_microns $best_distance] $note]
    incr rehung
  }
  close $rehung_report
  puts "ECO: $rehung late port registers on a nearer leaf"
  report_eco_timing "after the late port registers' leaves" a
}

# Repairs
# Setup is repaired by sizing and threshold swaps alone, which keep every
# net's extracted wire; new nets would have none. Pin swaps are left out:
# they change a cell's nets without changing the cell. Hold cells stand at
# their load pins.
repair_design

# Partition pins over the slew limit
# size_slew_drivers finds a pin by its escaped name, which misses the bus
# bits of a partition's pins (u_part3/scan_in[2]), so the drivers of those
# pins take the next larger drive here first, or, at the largest, a buffer
# at the pin. At a limit of 300 ps, run 14's scan inputs needed the buffer.
proc partition_pins_over_slew {} {
  set pins {}
  foreach name [slew_violator_names $::output_dir/partition_slew.txt] {
    if {[regexp {^u_part[0-9]/} $name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "ECO: partition pin $name of the slew report not found"
      }
      lappend pins $pin
    }
  }
  return $pins
}
# The loop's counter was named round until run 21, and overwrote the round's
# name: every check of the round after this point found neither eco nor
# eco2, so since the third round came in (run 17), the first two rounds of
# runs 18 to 20 ran the steps meant from the third round on (the gates' trim
# buffers, the buffers kept behind hold cells, setup repair without a
# margin), as their reports show (gate_clocks_delayed.txt in the first
# round's folder). Those steps now run in every round, as they ran.
set pin_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set pins [partition_pins_over_slew]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $other]
      set larger [larger_drive [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        puts "ECO: [get_full_name $cell] to $larger for [get_full_name $pin]"
      } else {
        lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name partition_slew_$pin_buffers -net_name partition_slew_${pin_buffers}_net
        puts "ECO: a buffer at [get_full_name $pin]"
        incr pin_buffers
      }
    }
  }
}
if {[llength [partition_pins_over_slew]] > 0} {
  error "ECO: partition pins still over the slew limit"
}
file delete $output_dir/slew_sizing.txt
size_slew_drivers -report $output_dir/slew_sizing.txt

# Hold buffers on setup misses (from the second round on)
# Run 15's first round put a hold cell (HB2xp67, 40 ps at SS) ahead of the
# input buffer of host_rdata[2], behind three hold buffers from the tree
# stage, for a hold miss that its route then did not keep: every endpoint
# of the port had 30.8 ps or more of hold at FF, and three of them missed
# setup by up to 33.2 ps. On each path that misses setup at SS, the hold
# buffer (hold*, the tree stage's and the ECO's) nearest the endpoint whose
# removal leaves every endpoint behind it at least 10 ps of hold, less its
# own delay at FF, is taken out: its loads move to its input net. Four
# passes.
proc hold_buffer_delay {inst_name} {
  set input [get_pins $inst_name/A]
  set output [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set delay 0.0
  foreach edge {rise fall} {
    set in_arrival [get_property $input arrival_min_$edge]
    set out_arrival [get_property $output arrival_min_$edge]
    if {$in_arrival eq "" || $out_arrival eq ""} {
      return ""
    }
    set delay [expr {max($delay, $out_arrival - $in_arrival)}]
  }
  return $delay
}
# A buffer whose input net is driven by a hold cell stays, since its loads
# would go to that cell's weak output: run 16's second round left an HB2xp67
# driving four loads so. This holds in every round (see the slew loop's note).
proc weak_driver_ahead {cell_name} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $cell_name/A]] -filter "direction == output"] {
    if {[string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}
proc remove_hold_buffers {block report} {
  set removed 0
  set chosen [dict create]
  set blocked [dict create]
  set startpoints [dict create]
  # Path objects do not outlive the next search, so the paths' pins are
  # taken first.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 10e-12] {
    lappend paths [[$path_end path] pins]
  }
  foreach pins $paths {
    # Pins run from the endpoint back to the startpoint. One buffer a
    # startpoint a pass, and none on a path that already gave one, so that
    # no endpoint loses two buffers' delay on one reading of hold.
    set startpoint [get_full_name [lindex $pins end]]
    if {[dict exists $startpoints $startpoint]} {
      continue
    }
    set cells {}
    foreach pin $pins {
      set cell_name [file dirname [get_full_name $pin]]
      if {$cell_name ne "." && [get_property $pin direction] eq "output"
          && [regexp {^hold} [file tail $cell_name]]
          && [regexp {^(BUF|HB)} [get_property [get_cells $cell_name] ref_name]]} {
        lappend cells [list $cell_name $pin]
      }
    }
    set pick ""
    foreach entry $cells {
      lassign $entry cell_name pin
      if {[dict exists $blocked $cell_name]} {
        break
      }
      if {[weak_driver_ahead $cell_name]} {
        continue
      }
      set delay [hold_buffer_delay $cell_name]
      set hold [get_property $pin slack_min]
      if {$delay ne "" && $hold ne "" && $hold ne "INF" && $hold - $delay >= 10.0} {
        set pick $cell_name
        dict set chosen $cell_name [list $delay $hold]
        break
      }
    }
    if {$pick ne ""} {
      dict set startpoints $startpoint 1
      foreach entry $cells {
        dict set blocked [lindex $entry 0] 1
      }
    }
  }
  dict for {cell_name figures} $chosen {
    set output_net [get_nets -of_objects [get_pins $cell_name/Y]]
    if {[llength [[sta::sta_to_db_net $output_net] getBTerms]] > 0} {
      error "ECO: hold buffer $cell_name drives a port"
    }
    set moved [lindex [remove_buffer $cell_name] 2]
    puts $report [format "%s: %.1f ps at FF, %.1f ps of hold behind it, %d loads to its input net" $cell_name \
      [lindex $figures 0] [lindex $figures 1] $moved]
    incr removed
  }
  return $removed
}

# Clock gates on setup misses (from the second round on)
# Run 15's host router gates of the first partition's read buffers missed
# their enable's setup by up to 19.6 ps, the input budget of host_rid ending
# 150 ps after the gate's clock pin: the gate sits ahead of two levels of the
# gated tree. A gate whose enable misses setup at SS takes the SLVT flavour,
# on the same footprint, whose gating setup is 11 ps shorter (-19.6 to
# -8.3 ps on that gate, 3.9 ps less clock delay behind it).
proc gates_to_slvt {report} {
  set swapped 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 10e-12] {
    lappend ends [list [$path_end pin] [$path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match ICG*_ASAP7_75t_L $master] && ![string match ICG*_ASAP7_75t_R $master]} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL slvt
    replace_cell $cell [lindex [get_lib_cells */$slvt] 0]
    puts $report [format "%s: %s to %s, enable slack %.1f ps" [get_full_name $cell] $master $slvt \
      [expr {1e12 * $slack}]]
    incr swapped
  }
  return $swapped
}

if {$from ne "detail_route"} {
  set hold_report [open $output_dir/hold_buffers_removed.txt w]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [remove_hold_buffers $block $hold_report]
    puts "ECO: pass $pass, $count hold buffers taken off setup misses"
    if {$count == 0} {
      break
    }
  }
  close $hold_report
  set gate_report [open $output_dir/gates_slvt.txt w]
  puts "ECO: [gates_to_slvt $gate_report] clock gates to SLVT"
  close $gate_report
  report_eco_timing "after the hold buffers and clock gates" a
}

# Clock gates still missing setup (in every round: see the slew loop's note)
# Run 16's sign-off left eight read buffer gates of the first partition at
# up to -3.1 ps, on enables from host_rid whose cells are SLVT already and
# that sizing does not mend. A gate with less than 0.5 ps of enable slack
# gets a trim buffer (BUFx4, about 25 ps at SS) ahead of its clock pin,
# where every path from the registers behind it has 40 ps of setup slack or
# more to give, and where their latest clock stays 45 ps or less after the
# port registers' mean, inside the budgets' 47 ps. Hold repair below then
# covers the paths into them.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[sta::sta_to_db_pin [get_pins [get_full_name $gate]/GCLK]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree's dummy loads (clkload*) drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* $master]} {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $registers
}
set gate_trim_delay 25.0
set gate_delay_report [open $output_dir/gate_clocks_delayed.txt w]
set gate_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0.5] {
  lappend gate_ends [list [$path_end pin] [$path_end slack]]
}
set delayed_gates 0
foreach end $gate_ends {
  lassign $end pin slack
  set gate [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set registers [gated_registers $gate]
  set spare 1e6
  set latest 0.0
  foreach register $registers {
    set value [get_property [get_pins $register/QN] slack_max]
    if {$value ne "INF" && $value ne ""} {
      set spare [expr {min($spare, $value)}]
    }
    set latest [expr {max($latest, [get_property [get_pins $register/CLK] arrival_max_rise])}]
  }
  set figures [format "enable slack %.1f ps, %d registers with %.1f ps of setup slack, the latest clocked %.1f ps\
    after the port registers' mean" [expr {1e12 * $slack}] [llength $registers] $spare [expr {$latest - $mean}]]
  if {$spare < 40.0 || $latest + $gate_trim_delay > $mean + 45.0} {
    puts $gate_delay_report "[get_full_name $gate]: kept, $figures"
    continue
  }
  lassign [iterm_xy [sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]]] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [get_full_name $gate]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name gate_clock_delay_$delayed_gates -net_name gate_clock_delay_${delayed_gates}_net
  [[sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]] getNet] setSigType CLOCK
  puts $gate_delay_report "[get_full_name $gate]: delayed, $figures"
  incr delayed_gates
}
close $gate_delay_report
puts "ECO: $delayed_gates clock gates behind a trim buffer"
# After these edits the timer's worst slack read -1253.7 ps at SS, where
# its paths read -3.0 ps; a full update mends that.
sta::find_timing -full_update
report_eco_timing "after the clock gates' trim buffers" a

# This session reads sign-off's setup slack within 0.1 ps (-3.0 against
# -3.1 ps), so only endpoints that miss are repaired, in every round (see the
# slew loop's note). With a margin of 10 ps, sizing took one endpoint behind
# three hold cells from +0.1 to -3.5 ps in run 17's first try.
set repair_margin 0
repair_timing -setup -setup_margin $repair_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
report_eco_timing "after slew and setup repair" a

# A scan hop whose input pin is at the end of a long wire (70 to 80 ps of
# slew at SS, 770 ps or more of setup slack) is taken where its setup slack
# is at least 150 ps, as in the partition's ECO; without it, 18 endpoints
# stayed at up to -54.8 ps at SS (run 14).
# From the second round on, a hold cell's pin must also have setup slack for
# the cell's own delay at SS (40 ps for run 15's HB2xp67 on host_rdata[2]):
# with the first round's reserve of 15 ps, three times a shortfall of a few
# ps did not cover it.
set setup_reserve [expr {$from eq "detail_route" ? 15 : 45}]
fix_hold_at_loads -margin 10 -slow_setup 150 -setup_reserve $setup_reserve -report $output_dir/hold_fix.txt
report_eco_timing "after hold repair, before legalization" a
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $output_dir/setup.rpt

# Only the new and changed cells are legalized, with every other cell locked
# in its place: the free rows and the fences as at every legalization here.
# Their nets then get a new global route. The legalizer locks every cell
# that kept its master, so the moved registers are freed again after it.
proc unlock_moved_registers {} {
  foreach register $::moved_registers {
    $register setPlacementStatus PLACED
  }
}
puts "ECO: [llength [changed_cells $block $before_eco]] cells new or changed,\
  [legalize_changed_cells $block $before_eco {move_into_rows; join_fences; unlock_moved_registers} \
  $displacement] others locked while they were legalized"
check_placement -verbose
global_connect
route_changed_nets $block $before_eco $output_dir/congestion.rpt

# The long clock nets picked ahead of the repairs (from the fifth round on)
# take the tree's rule once their global route stands, which a net routed
# again otherwise loses here.
if {[llength $ruled_nets] > 0} {
  apply_clock_rule $block $ruled_nets
}
write_guides $output_dir/txg_top.guide
write_db $output_dir/txg_top.odb
