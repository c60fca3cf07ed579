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
name = ["desc_*", "host_req_*", "dev_req_*", "host_rd_data*", "dev_rd_data*", "host_rd_tag*", "dev_rd_tag*",
        "host_rd_error", "dev_rd_error", "host_rd_slack*", "dev_rd_slack*", "host_rd_credit", "dev_rd_credit",
        "tx_*", "cfg_*", "idle", "event_*", "scan_*"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

# A link's valid opens a staging entry's clock gate in the same cycle, and the
# gates are clocked early, so valid takes 45% of the period outside.
[[timing.port]]
name = ["host_rd_valid", "dev_rd_valid"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.235]

# The descriptor's port field chose this partition in the spine.
[[allow]]
what = "unread_input"
names = ["desc_data[78]", "desc_data[79]"]
reason = "the port field (bits 79:78) routes each descriptor to its partition in the spine, so the partition never reads it"
