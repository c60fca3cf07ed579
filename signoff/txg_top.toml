# Colorado-TXG top level: the spine and four placements of txg_part
include = "signoff/txg_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/txg_top.v"
odb = "build/top/final/txg_top.odb"
gds = "build/top/final/txg_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[macro]]
name = "txg_part"
lef = "build/part/views/txg_part.lef"
gds = "build/part/final/txg_part.gds"
lib = { slow = "build/part/views/txg_part_ss.lib", typical = "build/part/views/txg_part_tt.lib", fast = "build/part/views/txg_part_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/txg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Scan ports carry data only in shift, where the tester samples them at the
# shift clock. In func they keep a short budget so that the path exists and is
# timed: a fifth of the period, as the SDC states.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

# In shift every port keeps the functional budgets of its interface, which are
# far inside the 10 ns shift period; the least of them binds here.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Bumps at the chip's pitch of 50 um for each rail, the VSS rows staggered
# 25 um from the VDD rows. Each bump is one point on its rail's M9 strap
# (the grid's VDD straps lie at x = 22.684 + 25k um, its VSS straps at 10.184 + 25k um,
# across a die of 336.96 um).
[power]
sources.VDD = [
  ["M9", 22.684, 25.0], ["M9", 72.684, 25.0], ["M9", 122.684, 25.0], ["M9", 172.684, 25.0], ["M9", 222.684, 25.0], ["M9", 272.684, 25.0], ["M9", 322.684, 25.0],
  ["M9", 22.684, 75.0], ["M9", 72.684, 75.0], ["M9", 122.684, 75.0], ["M9", 172.684, 75.0], ["M9", 222.684, 75.0], ["M9", 272.684, 75.0], ["M9", 322.684, 75.0],
  ["M9", 22.684, 125.0], ["M9", 72.684, 125.0], ["M9", 122.684, 125.0], ["M9", 172.684, 125.0], ["M9", 222.684, 125.0], ["M9", 272.684, 125.0], ["M9", 322.684, 125.0],
  ["M9", 22.684, 175.0], ["M9", 72.684, 175.0], ["M9", 122.684, 175.0], ["M9", 172.684, 175.0], ["M9", 222.684, 175.0], ["M9", 272.684, 175.0], ["M9", 322.684, 175.0],
  ["M9", 22.684, 225.0], ["M9", 72.684, 225.0], ["M9", 122.684, 225.0], ["M9", 172.684, 225.0], ["M9", 222.684, 225.0], ["M9", 272.684, 225.0], ["M9", 322.684, 225.0],
  ["M9", 22.684, 275.0], ["M9", 72.684, 275.0], ["M9", 122.684, 275.0], ["M9", 172.684, 275.0], ["M9", 222.684, 275.0], ["M9", 272.684, 275.0], ["M9", 322.684, 275.0],
  ["M9", 22.684, 325.0], ["M9", 72.684, 325.0], ["M9", 122.684, 325.0], ["M9", 172.684, 325.0], ["M9", 222.684, 325.0], ["M9", 272.684, 325.0], ["M9", 322.684, 325.0],
  ["M9", 22.684, 375.0], ["M9", 72.684, 375.0], ["M9", 122.684, 375.0], ["M9", 172.684, 375.0], ["M9", 222.684, 375.0], ["M9", 272.684, 375.0], ["M9", 322.684, 375.0],
  ["M9", 22.684, 425.0], ["M9", 72.684, 425.0], ["M9", 122.684, 425.0], ["M9", 172.684, 425.0], ["M9", 222.684, 425.0], ["M9", 272.684, 425.0], ["M9", 322.684, 425.0],
  ["M9", 22.684, 475.0], ["M9", 72.684, 475.0], ["M9", 122.684, 475.0], ["M9", 172.684, 475.0], ["M9", 222.684, 475.0], ["M9", 272.684, 475.0], ["M9", 322.684, 475.0],
  ["M9", 22.684, 525.0], ["M9", 72.684, 525.0], ["M9", 122.684, 525.0], ["M9", 172.684, 525.0], ["M9", 222.684, 525.0], ["M9", 272.684, 525.0], ["M9", 322.684, 525.0],
]
sources.VSS = [
  ["M9", 10.184, 50.0], ["M9", 60.184, 50.0], ["M9", 110.184, 50.0], ["M9", 160.184, 50.0], ["M9", 210.184, 50.0], ["M9", 260.184, 50.0], ["M9", 310.184, 50.0],
  ["M9", 10.184, 100.0], ["M9", 60.184, 100.0], ["M9", 110.184, 100.0], ["M9", 160.184, 100.0], ["M9", 210.184, 100.0], ["M9", 260.184, 100.0], ["M9", 310.184, 100.0],
  ["M9", 10.184, 150.0], ["M9", 60.184, 150.0], ["M9", 110.184, 150.0], ["M9", 160.184, 150.0], ["M9", 210.184, 150.0], ["M9", 260.184, 150.0], ["M9", 310.184, 150.0],
  ["M9", 10.184, 200.0], ["M9", 60.184, 200.0], ["M9", 110.184, 200.0], ["M9", 160.184, 200.0], ["M9", 210.184, 200.0], ["M9", 260.184, 200.0], ["M9", 310.184, 200.0],
  ["M9", 10.184, 250.0], ["M9", 60.184, 250.0], ["M9", 110.184, 250.0], ["M9", 160.184, 250.0], ["M9", 210.184, 250.0], ["M9", 260.184, 250.0], ["M9", 310.184, 250.0],
  ["M9", 10.184, 300.0], ["M9", 60.184, 300.0], ["M9", 110.184, 300.0], ["M9", 160.184, 300.0], ["M9", 210.184, 300.0], ["M9", 260.184, 300.0], ["M9", 310.184, 300.0],
  ["M9", 10.184, 350.0], ["M9", 60.184, 350.0], ["M9", 110.184, 350.0], ["M9", 160.184, 350.0], ["M9", 210.184, 350.0], ["M9", 260.184, 350.0], ["M9", 310.184, 350.0],
  ["M9", 10.184, 400.0], ["M9", 60.184, 400.0], ["M9", 110.184, 400.0], ["M9", 160.184, 400.0], ["M9", 210.184, 400.0], ["M9", 260.184, 400.0], ["M9", 310.184, 400.0],
  ["M9", 10.184, 450.0], ["M9", 60.184, 450.0], ["M9", 110.184, 450.0], ["M9", 160.184, 450.0], ["M9", 210.184, 450.0], ["M9", 260.184, 450.0], ["M9", 310.184, 450.0],
  ["M9", 10.184, 500.0], ["M9", 60.184, 500.0], ["M9", 110.184, 500.0], ["M9", 160.184, 500.0], ["M9", 210.184, 500.0], ["M9", 260.184, 500.0], ["M9", 310.184, 500.0],
]
