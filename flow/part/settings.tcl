# txg_part floorplan and scan settings, shared by the flow and its check

# Outline at 54% utilization with the SRAMs counted, 2:1 with the long edge
# west. Synthesis gives 5,518 um2 of cells and 8 x 16.72 x 84 = 11,236 um2 of
# SRAM, and the scan flops add 9,203 x 0.073 = 671 um2, so the core needs
# 17,425 / 0.54 = 32,268 um2, or 127.0 x 254.0 um. With the core margins and
# the grid below that becomes a die of 131.328 x 259.2 um and a core of
# 127.87 x 254.88 um (53.5% before placement adds port and repair buffers).
set die_width 131.328
set die_height 259.2
set core_x 1.728
set core_y 2.16
set target_utilization 0.54

# SRAMs
set sram_halo 2.0
set east_gap 2.16
set bank_channel 10.8

# The top's host and device buses own M6 in a band of a sixth of the height at
# each end. Partition signals stay out of M6 there, and pins in the bands are
# on M4.
set band_height [expr {$die_height / 6}]
set signal_layers M2-M6
set clock_layers M4-M6

# Pin groups: edge, span as fractions of the height from south to north, and
# the ports. The spine faces west, with device read data at the south end,
# host read data at the north end, requests and the narrow ports between them
# and the clock at mid-height. The transmit stream leaves east, between the
# SRAM rows.
set pin_groups {
  {left  0.03  0.28  {dev_rd_*}}
  {left  0.29  0.38  {dev_req_*}}
  {left  0.39  0.48  {desc_* rst_n}}
  {left  0.495 0.505 {core_clk}}
  {left  0.52  0.61  {cfg_* idle event_* scan_*}}
  {left  0.62  0.71  {host_req_*}}
  {left  0.72  0.97  {host_rd_*}}
  {right 0.34  0.66  {tx_*}}
}

# Scan
set scan_chains 8
set scan_chain_limit 1200

# Placement
set place_density 0.60
