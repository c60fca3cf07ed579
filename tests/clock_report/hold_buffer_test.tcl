# Hold buffer rule on names and masters of both repairs (sta, from the repository root)
# HOLD_RULE names the file with the rule, so that an older rule can be run
# against the same cases.

set project [file normalize [file dirname [info script]]/../..]
source $project/flow/common/platform.tcl
suppress_msg 1212
foreach library [cell_libs SS] {
  read_liberty $library
}
if {[info exists ::env(HOLD_RULE)]} {
  source $::env(HOLD_RULE)
} else {
  source $project/tests/clock_report/hold_buffer.tcl
}

# instance, master, counted
set cases {
  {u_part0/hold_fix_1_0 HB2xp67_ASAP7_75t_L 1}
  {u_part2/hold_fix_2_6688 HB2xp67_ASAP7_75t_L 1}
  {hold_fix_3_12 BUFx4f_ASAP7_75t_L 1}
  {u_part1/hold417 BUFx2_ASAP7_75t_R 1}
  {hold9 HB1xp67_ASAP7_75t_SL 1}
  {u_part3/split_7 HB1xp67_ASAP7_75t_R 1}
  {u_part0/rebuffer12 BUFx2_ASAP7_75t_R 0}
  {wire22068 BUFx12f_ASAP7_75t_L 0}
  {hold_fix_1_1 INVx1_ASAP7_75t_R 0}
  {holder3 BUFx2_ASAP7_75t_R 0}
}

set failed 0
foreach case $cases {
  lassign $case name master expected
  set counted [hold_buffer $name $master]
  if {$counted != $expected} {
    puts "hold_buffer: FAIL, $name ($master) counted $counted, expected $expected"
    incr failed
  }
}
if {$failed} {
  puts "hold_buffer: FAIL, $failed of [llength $cases] cases"
  exit 1
}
puts "hold_buffer: pass, [llength $cases] cases, hold_fix cells of both rounds among them"
