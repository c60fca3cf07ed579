# txg_part clock tree, then setup and hold repair with propagated clocks
source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
read_db build/part/place.odb
set_dont_use_cells
read_sdc constraints/txg_part_func.sdc
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers.tcl

set sram_master fakeram_256x128
set sram_clock_pin clk
# The tree is built of SLVT buffers, which make it about 14% shorter at SS
# than LVT ones: the flat insertion delay must stay under 600 ps, and the
# top reaches the partitions' clock pins 240 to 270 ps after its port.
set clock_flavour SL
set clock_root_buffer BUFx12_ASAP7_75t_$clock_flavour
set clock_buffers [list BUFx4_ASAP7_75t_$clock_flavour BUFx8_ASAP7_75t_$clock_flavour BUFx12_ASAP7_75t_$clock_flavour]

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M4
# to M6, and M5 is the typical layer.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that feed them. They are cut off the clock here
# and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

# Long clock wires are buffered before the arrivals are read below, since the
# gates' chains are sized from them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Each SRAM takes the ungated register leaf net whose buffer drives flops nearest its
# clock pin. A leaf behind a clock gate would stop the SRAM's clock.
proc ungated {net} {
  while {1} {
    if {[$net get1stBTerm] ne "NULL"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *_regs [$net getName]] || ![ungated $net]} {
      continue
    }
    set flops 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net [$net getFirstOutput]
    }
  }
  return $leaves
}
# An SRAM far from its leaf's buffer gets a buffer of its own beside its
# clock pin, a sibling of that leaf buffer, rather than a long leaf wire.
# The SRAMs' clock then comes after the registers' mean, which the write
# paths into them need: fed one level higher, their write data missed setup
# by 102 ps at global route.
set sram_buffer_distance 30.0
set sram_clock_buffer BUFx8_ASAP7_75t_$clock_flavour
set sram_buffers 0
set leaves [leaf_nets]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach {net driver} $leaves {
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set distance [ord::dbu_to_microns $best_distance]
  set sram [[$pin getInst] getName]
  if {$distance > $sram_buffer_distance} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_[incr sram_buffers]]
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block [$buffer getName]_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    puts "$sram clock beside [$best getName] through [$buffer getName], leaf driver [format %.1f $distance] um away"
  } else {
    $pin connect $best
    puts "$sram clock on [$best getName], driver [format %.1f $distance] um away"
  }
}

# The tree builder clocks the gates well ahead of the ungated registers and
# balances the gated ones only roughly. Each gate gets a chain of buffers ahead
# of its clock pin that brings the mean arrival of its registers to that of the
# ungated ones, which also gives its enable the same time back.
set gate_delay_buffer BUFx4_ASAP7_75t_$clock_flavour
# An SLVT BUFx4 ahead of a gate takes 25.8 ps at SS on placement estimates.
set gate_stage_delay 26.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/clock_arrivals.tcl
set arrivals [clock_pin_arrivals]
set ungated_sum 0.0
set ungated_count 0
foreach {iterm arrival} $arrivals {
  if {![behind_gate_iterm $iterm]} {
    set ungated_sum [expr {$ungated_sum + $arrival}]
    incr ungated_count
  }
}
set target [expr {$ungated_sum / $ungated_count}]
puts "ungated registers: $ungated_count, mean clock arrival [format %.1f $target] ps"

set gates 0
set stages 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $arrivals $sink]} {
      set sum [expr {$sum + [dict get $arrivals $sink]}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set chain [expr {max(0, round(($target - $sum / $count) / $gate_stage_delay))}]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  for {set stage 0} {$stage < $chain} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_buffer] gate_delay_${gates}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block [$buffer getName]_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set net $buffer_net
  }
  if {$chain > 0} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  incr gates
  incr stages $chain
}
puts "$gates clock gates, $stages delay buffers ahead of them"
global_connect
detailed_placement

# Port budgets now follow the tree's mean arrival. Scan enable is freed so
# that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc constraints/txg_part_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > build/part/reports/cts_skew.txt
report_clock_latency -include_internal_latency > build/part/reports/cts_latency.txt
report_clock_arrivals build/part/reports/cts_arrivals.txt

# Hold inside the partition reads a few ps worse in flat timing than alone,
# and the SRAM's inputs need about 50 ps of hold.
set setup_margin 20
set hold_margin 15
set hold_buffer_percent 20
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > build/part/reports/cts_timing.txt
report_worst_slack -min >> build/part/reports/cts_timing.txt
report_tns >> build/part/reports/cts_timing.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 >> build/part/reports/cts_timing.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> build/part/reports/cts_timing.txt

write_db build/part/cts.odb
