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
