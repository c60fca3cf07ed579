# txg_top, functional mode (ps, fF)

# Clocks
set core_period 941.18
set fabric_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical Liberty view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan shift and test mode are off in functional operation, so the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# Host read port
set_input_delay {*}$core_outside -max 510 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_outside -max 510 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" host_*]

# Device read port
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" dev_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" dev_*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" dev_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" dev_*]

# Descriptors
set_input_delay {*}$core_outside -max 425 [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core_outside -max 425 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" desc_*]

# Transmit streams
set_input_delay {*}$core_outside -max 375 [get_ports -filter "direction == input" tx*_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" tx*_*]
set_output_delay {*}$core_outside -max 375 [get_ports -filter "direction == output" tx*_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" tx*_*]

# AHB-Lite register port
set_input_delay {*}$fabric_outside -max 900 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 900 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan chains, a fifth of the period outside. Chains 0 to 42 run on the core
# clock and chain 43 on the fabric clock. With scan_en low nothing outside
# samples scan_out, and the tester reads it at the shift clock (shift
# constraints). A small budget is enough, and unlike a false path it keeps
# the ports' hold check.
set core_chains {}
foreach direction {in out} {
  for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_chains "scan_${direction}\[$chain\]"
  }
}
set fabric_chains {scan_in[43] scan_out[43]}
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports -filter "direction == input" $core_chains]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_chains]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports -filter "direction == output" $core_chains]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports -filter "direction == input" $fabric_chains]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" $fabric_chains]
set_output_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports -filter "direction == output" $fabric_chains]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" $fabric_chains]

# Both resets assert asynchronously and are released by the spine's reset
# synchronizers, so they have no clock to be timed against. Their delay to the
# synchronizers is bounded to one core period, and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# AHB crossing, fabric to core: the request passes a two-flop synchronizer, and
# the address, write data and direction are held in fabric registers while it
# is high. The crossing is bounded to one core period, less than the two core
# edges the synchronizer takes, so the held bits have settled when the core
# uses them. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# AHB crossing, core to fabric: the acknowledge and the core-in-reset level
# pass two-flop synchronizers, and the read data is held in core registers
# while the acknowledge is high. Bounded as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
