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

# Reset synchronizers
# Both entries hold only in func. In shift, test_mode bypasses the
# synchronizers and the reset pins act directly on the logic.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_spine.u_core_reset.stage1", "u_spine.u_core_reset.stage2"]
modes = ["func"]
reason = "core_rst_n is asynchronous (Colorado-TXG interface, Clocks and resets). It clears both flops of the core reset synchronizer at once, and they release it on core_clk two edges after the pin rises. The core logic sees only the register after them."

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_spine.u_fabric_reset.stage1", "u_spine.u_fabric_reset.stage2"]
modes = ["func"]
reason = "fab_rst_n is asynchronous (Colorado-TXG interface, Clocks and resets). It clears both flops of the fabric reset synchronizer at once, and they release it on fab_clk two edges after the pin rises. The AHB-Lite slave sees only the register after them."

# Register handshake, control
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ahb_slave.request"]
to = ["u_spine.u_core_handshake.u_request_sync.stage1"]
reason = "Request of the four-phase register handshake, from a fab_clk flop into a two-flop synchronizer on core_clk. Each level lasts at least one fab_clk cycle (2 ns, more than two core_clk periods), and normally until the acknowledge answers it."

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_core_handshake.acknowledge"]
to = ["u_spine.u_ahb_slave.u_acknowledge_sync.stage1"]
reason = "Acknowledge of the four-phase register handshake, from a core_clk flop into a two-flop synchronizer on fab_clk. It stays high until the synchronized request falls. Only a core reset can cut it short, and the fabric side then ends the transfer with ERROR on the core-in-reset level unless it has already seen the acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_core_reset.held"]
to = ["u_spine.u_ahb_slave.u_core_ready_sync.stage1"]
reason = "The synchronized core reset, a core_clk flop, is taken into fab_clk by a two-flop synchronizer as the core-in-reset level. A core reset lasts at least 8 fab_clk cycles (Colorado-TXG interface, Reset behaviour), so the fabric side always sees it. The synchronizer has no reset of its own, so the level is already known when the slave leaves a fabric reset."

# Register handshake, held data
[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb_slave.held_address", "u_spine.u_ahb_slave.held_write", "u_spine.u_ahb_slave.held_write_data"]
to = ["u_spine.u_core_handshake.access_address", "u_spine.u_core_handshake.access_write", "u_spine.u_core_handshake.access_write_data"]
reason = "Address, direction and write data of an AHB-Lite transfer, held in fab_clk registers under the four-phase register handshake. The core side takes them through u_capture_gate, whose enable is the request after u_request_sync. The address and direction are loaded when the transfer is taken, before the request rises, and the write data on the edge that raises it. None is loaded again until the fabric side has seen the acknowledge, and no reset clears them. They are therefore stable for at least two core_clk edges before the capture, and the SDC bounds their delay to one core_clk period."

[[crossing]]
scheme = "qualified"
from = ["u_spine.read_data", "u_spine.u_core_handshake.read_data"]
to = ["u_spine.u_ahb_slave.hrdata"]
reason = "Read data of the four-phase register handshake, held in core_clk registers. The fabric side takes it into hrdata through u_read_gate, whose enable needs the acknowledge after u_acknowledge_sync. The core side loads the data on the edge that raises the acknowledge and loads it again only for the next read. That read needs a new request, which the fabric side raises only after it has taken hrdata and seen the acknowledge fall. The data is therefore stable for at least two fab_clk edges before the capture, and the SDC bounds its delay to one core_clk period."

# AXI read address fields that never change
[[allow]]
what = "constant_output"
names = ["host_araddr[0]", "host_araddr[1]", "host_araddr[2]", "host_araddr[3]", "host_araddr[4]", "host_araddr[5]",
         "dev_araddr[0]", "dev_araddr[1]", "dev_araddr[2]", "dev_araddr[3]", "dev_araddr[4]", "dev_araddr[5]"]
reason = "Every read starts at a 64-byte beat, so araddr[5:0] are zero (Colorado-TXG interface, Read ports)."

[[allow]]
what = "constant_output"
names = ["host_arsize", "host_arburst", "dev_arsize", "dev_arburst"]
reason = "Every burst has 64-byte beats and is INCR, so arsize is always 6 and arburst always 1 (Colorado-TXG interface, Read ports)."

[[allow]]
what = "constant_output"
names = ["host_arlen[0]", "host_arlen[1]", "host_arlen[2]", "host_arlen[3]", "host_arlen[4]", "host_arlen[5]", "host_arlen[6]", "host_arlen[7]",
         "dev_arlen[0]", "dev_arlen[1]", "dev_arlen[2]", "dev_arlen[3]", "dev_arlen[4]", "dev_arlen[5]", "dev_arlen[6]", "dev_arlen[7]"]
reason = "Every burst is one beat, so arlen is always 0 (Colorado-TXG interface, Read ports)."

# Inputs that the design does not use
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "Only word transfers are supported, so address bits 1:0 are ignored (Colorado-TXG interface, AHB-Lite register port). Any other size is refused on hsize."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ (2) and SEQ (3) start a transfer and IDLE (0) and BUSY (1) do not, so htrans[1] alone decides."

[[allow]]
what = "unread_input"
names = ["host_rresp[0]", "dev_rresp[0]"]
reason = "OKAY (0) and EXOKAY (1) are good and SLVERR (2) and DECERR (3) mark an error, so rresp[1] alone decides (Colorado-TXG interface, Read ports)."

[[allow]]
what = "unread_input"
names = ["host_rlast", "dev_rlast"]
reason = "rlast is accepted and not used, because each partition counts the beats of its own reads (Colorado-TXG interface, Read ports)."

# Bumps at the chip's pitch of 50 um for each rail, the VSS rows staggered
# 25 um from the VDD rows. Each bump is one point on its rail's M9 strap
# (the grid's VDD straps lie at x = 22.884 + 25k um, its VSS straps at 10.384 + 25k um,
# across a die of 336.96 um).
[power]
sources.VDD = [
  ["M9", 22.884, 25.0], ["M9", 72.884, 25.0], ["M9", 122.884, 25.0], ["M9", 172.884, 25.0], ["M9", 222.884, 25.0], ["M9", 272.884, 25.0], ["M9", 322.884, 25.0],
  ["M9", 22.884, 75.0], ["M9", 72.884, 75.0], ["M9", 122.884, 75.0], ["M9", 172.884, 75.0], ["M9", 222.884, 75.0], ["M9", 272.884, 75.0], ["M9", 322.884, 75.0],
  ["M9", 22.884, 125.0], ["M9", 72.884, 125.0], ["M9", 122.884, 125.0], ["M9", 172.884, 125.0], ["M9", 222.884, 125.0], ["M9", 272.884, 125.0], ["M9", 322.884, 125.0],
  ["M9", 22.884, 175.0], ["M9", 72.884, 175.0], ["M9", 122.884, 175.0], ["M9", 172.884, 175.0], ["M9", 222.884, 175.0], ["M9", 272.884, 175.0], ["M9", 322.884, 175.0],
  ["M9", 22.884, 225.0], ["M9", 72.884, 225.0], ["M9", 122.884, 225.0], ["M9", 172.884, 225.0], ["M9", 222.884, 225.0], ["M9", 272.884, 225.0], ["M9", 322.884, 225.0],
  ["M9", 22.884, 275.0], ["M9", 72.884, 275.0], ["M9", 122.884, 275.0], ["M9", 172.884, 275.0], ["M9", 222.884, 275.0], ["M9", 272.884, 275.0], ["M9", 322.884, 275.0],
  ["M9", 22.884, 325.0], ["M9", 72.884, 325.0], ["M9", 122.884, 325.0], ["M9", 172.884, 325.0], ["M9", 222.884, 325.0], ["M9", 272.884, 325.0], ["M9", 322.884, 325.0],
  ["M9", 22.884, 375.0], ["M9", 72.884, 375.0], ["M9", 122.884, 375.0], ["M9", 172.884, 375.0], ["M9", 222.884, 375.0], ["M9", 272.884, 375.0], ["M9", 322.884, 375.0],
  ["M9", 22.884, 425.0], ["M9", 72.884, 425.0], ["M9", 122.884, 425.0], ["M9", 172.884, 425.0], ["M9", 222.884, 425.0], ["M9", 272.884, 425.0], ["M9", 322.884, 425.0],
  ["M9", 22.884, 475.0], ["M9", 72.884, 475.0], ["M9", 122.884, 475.0], ["M9", 172.884, 475.0], ["M9", 222.884, 475.0], ["M9", 272.884, 475.0], ["M9", 322.884, 475.0],
  ["M9", 22.884, 525.0], ["M9", 72.884, 525.0], ["M9", 122.884, 525.0], ["M9", 172.884, 525.0], ["M9", 222.884, 525.0], ["M9", 272.884, 525.0], ["M9", 322.884, 525.0],
]
sources.VSS = [
  ["M9", 10.384, 50.0], ["M9", 60.384, 50.0], ["M9", 110.384, 50.0], ["M9", 160.384, 50.0], ["M9", 210.384, 50.0], ["M9", 260.384, 50.0], ["M9", 310.384, 50.0],
  ["M9", 10.384, 100.0], ["M9", 60.384, 100.0], ["M9", 110.384, 100.0], ["M9", 160.384, 100.0], ["M9", 210.384, 100.0], ["M9", 260.384, 100.0], ["M9", 310.384, 100.0],
  ["M9", 10.384, 150.0], ["M9", 60.384, 150.0], ["M9", 110.384, 150.0], ["M9", 160.384, 150.0], ["M9", 210.384, 150.0], ["M9", 260.384, 150.0], ["M9", 310.384, 150.0],
  ["M9", 10.384, 200.0], ["M9", 60.384, 200.0], ["M9", 110.384, 200.0], ["M9", 160.384, 200.0], ["M9", 210.384, 200.0], ["M9", 260.384, 200.0], ["M9", 310.384, 200.0],
  ["M9", 10.384, 250.0], ["M9", 60.384, 250.0], ["M9", 110.384, 250.0], ["M9", 160.384, 250.0], ["M9", 210.384, 250.0], ["M9", 260.384, 250.0], ["M9", 310.384, 250.0],
  ["M9", 10.384, 300.0], ["M9", 60.384, 300.0], ["M9", 110.384, 300.0], ["M9", 160.384, 300.0], ["M9", 210.384, 300.0], ["M9", 260.384, 300.0], ["M9", 310.384, 300.0],
  ["M9", 10.384, 350.0], ["M9", 60.384, 350.0], ["M9", 110.384, 350.0], ["M9", 160.384, 350.0], ["M9", 210.384, 350.0], ["M9", 260.384, 350.0], ["M9", 310.384, 350.0],
  ["M9", 10.384, 400.0], ["M9", 60.384, 400.0], ["M9", 110.384, 400.0], ["M9", 160.384, 400.0], ["M9", 210.384, 400.0], ["M9", 260.384, 400.0], ["M9", 310.384, 400.0],
  ["M9", 10.384, 450.0], ["M9", 60.384, 450.0], ["M9", 110.384, 450.0], ["M9", 160.384, 450.0], ["M9", 210.384, 450.0], ["M9", 260.384, 450.0], ["M9", 310.384, 450.0],
  ["M9", 10.384, 500.0], ["M9", 60.384, 500.0], ["M9", 110.384, 500.0], ["M9", 160.384, 500.0], ["M9", 210.384, 500.0], ["M9", 260.384, 500.0], ["M9", 310.384, 500.0],
]
