# txg_part scan flops: every DFFHQNx<n> becomes the SDFHx<n> of its flavour
source [file dirname [info script]]/../common/open.tcl
read_db build/part/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swapped before placement, so that the placer sees the larger scan flop. The
# masters differ in their pins, which odb's swapMaster refuses, so each flop
# is created again under its own name and the scan input is left open until
# the chains are stitched after placement. The partition has no reset
# synchronizer and no flop without a scan twin, so any other register is an
# error.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    set name [$inst getName]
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
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
global_connect
puts "scan flops: $swapped"

write_db build/part/scan_swap.odb
