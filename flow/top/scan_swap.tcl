# txg_top scan flops: every spine DFFHQNx<n> becomes the SDFHx<n> of its flavour
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(PART_LIB)

set build_dir $::env(TOP_BUILD)
set output_dir $build_dir/scan_swap
file mkdir $output_dir
read_db $build_dir/floorplan/txg_top.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# As in the partition, each flop is created again under its own name and in
# its own fence, since odb's swapMaster refuses masters whose pins differ, and
# its scan input stays open until the chains are stitched after placement. The four flops of the
# reset synchronizers have an asynchronous reset and no scan twin; test_mode
# bypasses them. Any other register without a twin is an error.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  } elseif {[string match DFFASRHQN* $master] && [regexp {\.u_(core|fabric)_reset\.stage[12]} [$inst getName]]} {
    lappend kept [$inst getName]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
global_connect

set report [open $output_dir/scan_swap.rpt w]
puts $report "scan flops: $swapped"
puts $report "kept without scan ([llength $kept]): [join [lsort $kept] {, }]"
close $report

write_db $output_dir/txg_top.odb
