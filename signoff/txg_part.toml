# Colorado-TXG partition, hardened once and placed four times
include = "signoff/txg_part.limits.toml"
design = "designs/txg_part.json"

[files]
synth = "build/part/synth.v"
odb = "build/part/final/txg_part.odb"
gds = "build/part/final/txg_part.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/txg_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# The partition's own port budgets, one set for all four placements. The spine's
# register and up to about 300 um of repeated wire take 55% of the period on
# every link. The reset comes from a spine register that stands next to the
# partition, so it takes a quarter and leaves the rest to the reset's tree.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["desc_*", "host_*", "dev_*", "tx_*", "cfg_*", "idle", "event_*", "scan_*"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.235]
