# Provisional txg_part abstract (LEF and Liberty) until the partition flow writes its own
source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count 4

set output_dir $::env(ABSTRACT_OUTPUT)
file mkdir $output_dir

# Outline and pins. The partition's own floorplan wins when it exists. Before
# that we build the planned outline from the partition flow's settings, with a
# port-only netlist of the partition ports and the partition flow's pin plan.
if {[file exists $::env(PART_FLOORPLAN)]} {
  read_db $::env(PART_FLOORPLAN)
} else {
  source $::env(FLOW_DIR)/part/settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }

  # port, direction, msb, lsb (a scalar has no bits)
  set ports {
    {core_clk input}
    {rst_n input}
    {scan_en input}
    {scan_in input 7 0}
    {scan_out output 7 0}
    {desc_valid input}
    {desc_data input 86 0}
    {desc_ready output}
    {host_req_valid output}
    {host_req_addr output 63 6}
    {host_req_beats output 2 0}
    {host_req_tag output 5 0}
    {host_req_credit input}
    {host_rd_valid input}
    {host_rd_data input 255 0}
    {host_rd_tag input 5 0}
    {host_rd_error input}
    {host_rd_slack input 2 0}
    {host_rd_credit output}
    {dev_req_valid output}
    {dev_req_addr output 63 6}
    {dev_req_beats output 2 0}
    {dev_req_tag output 5 0}
    {dev_req_credit input}
    {dev_rd_valid input}
    {dev_rd_data input 255 0}
    {dev_rd_tag input 5 0}
    {dev_rd_error input}
    {dev_rd_slack input 2 0}
    {dev_rd_credit output}
    {tx_tvalid output}
    {tx_tready input}
    {tx_tdata output 255 0}
    {tx_tkeep output 31 0}
    {tx_tlast output}
    {tx_tid output 4 0}
    {tx_tuser output}
    {cfg_queue_enable input 31 0}
    {cfg_host_slots input 6 0}
    {cfg_dev_slots input 6 0}
    {idle output}
    {event_packet output}
    {event_bad_desc output}
    {event_stray output 1 0}
  }
  set netlist $output_dir/txg_part_ports.v
  set stream [open $netlist w]
  set declarations {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
    }
  }
  puts $stream "module txg_part ([join [lmap port $ports {lindex $port 0}] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "endmodule"
  close $stream

  read_verilog $netlist
  link_design txg_part
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
  source $platform_dir/openRoad/make_tracks.tcl
  source $::env(FLOW_DIR)/part/pins.tcl
}

# Supply pins as the partition's grid makes them (rails, M5 and M6 straps, pins
# on M6), where the database has none yet
set block [ord::get_db_block]
set power_net [$block findNet VDD]
if {$power_net eq "NULL" || [llength [$power_net getSWires]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name part -voltage_domains CORE -pins M6
  add_pdn_stripe -grid part -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid part -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid part -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid part -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid part -layers {M1 M2}
  add_pdn_connect -grid part -layers {M2 M5}
  add_pdn_connect -grid part -layers {M5 M6}
  pdngen -skip_trim
}

source [file dirname [info script]]/../part/abstract.tcl
write_partition_abstract $output_dir/txg_part.lef

# Interface timing views at SS and FF. Every partition port is registered
# next to its pin, so each input is a flop setup behind a short wire and each
# output a flop with a port buffer. The partition's own clock tree is taken
# as 250 ps at SS from its pin to its flops: the arcs carry it, as a view
# written from the routed partition does, and the clock pin states it as the
# insertion delay that the top's tree builder balances against. The FF view
# scales every time by 0.62, the ratio of the top's own clock tree between
# the two corners (377 ps against 606 at the spine's registers).
set views {
  txg_part.lib    SS 1.00 0.63 100
  txg_part_ff.lib FF 0.62 0.77 0
}
set input_capacitance 0.0008
set output_loads {0.001 0.050}

set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend ports $bus [list $direction $bit]
  } else {
    dict lappend ports $name [list $direction {}]
  }
}

set area [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] * \
  [ord::dbu_to_microns [[$block getDieArea] dy]]}]

foreach {file corner scale voltage temperature} $views {
  set clock_latency [expr {0.250 * $scale}]
  set input_setup [expr {(0.050 - 0.250) * $scale}]
  set input_hold [expr {(0.010 + 0.250) * $scale}]
  set output_delay [lmap delay {0.365 0.450} {expr {$delay * $scale}}]
  set output_transition [lmap transition {0.015 0.150} {expr {$transition * $scale}}]

  set lib [open $output_dir/$file w]
  puts $lib "library (txg_part_[string tolower $corner]) {
    comment : \"provisional interface model, $corner\";
    delay_model : table_lookup;
    time_unit : \"1ns\";
    voltage_unit : \"1V\";
    current_unit : \"1mA\";
    leakage_power_unit : \"1uW\";
    capacitive_load_unit (1,pf);
    pulling_resistance_unit : \"1kohm\";
    nom_process : 1;
    nom_temperature : $temperature;
    nom_voltage : $voltage;
    input_threshold_pct_rise : 50;
    input_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    slew_lower_threshold_pct_rise : 10;
    slew_lower_threshold_pct_fall : 10;
    slew_upper_threshold_pct_rise : 90;
    slew_upper_threshold_pct_fall : 90;
    lu_table_template (load_table) {
      variable_1 : total_output_net_capacitance;
      index_1 (\"[join $output_loads {, }]\");
    }"
  dict for {name bits} $ports {
    if {[llength $bits] > 1 || [lindex $bits 0 1] ne ""} {
      set indices [lmap bit $bits {lindex $bit 1}]
      set msb [tcl::mathfunc::max {*}$indices]
      set lsb [tcl::mathfunc::min {*}$indices]
      puts $lib "  type (${name}_bus) \{
      base_type : array;
      data_type : bit;
      bit_width : [expr {$msb - $lsb + 1}];
      bit_from : $msb;
      bit_to : $lsb;
      downto : true;
    \}"
    }
  }
  puts $lib "  cell (txg_part) {
      area : [format %.3f $area];
      dont_use : true;
      dont_touch : true;"
  dict for {name bits} $ports {
    set direction [lindex $bits 0 0]
    if {[llength $bits] > 1 || [lindex $bits 0 1] ne ""} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_bus;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$name eq "core_clk"} {
      puts $lib "      clock : true;
        capacitance : 0.002;
        timing () {
          timing_type : max_clock_tree_path;
          cell_rise (scalar) { values (\"$clock_latency\"); }
          cell_fall (scalar) { values (\"$clock_latency\"); }
        }
        timing () {
          timing_type : min_clock_tree_path;
          cell_rise (scalar) { values (\"$clock_latency\"); }
          cell_fall (scalar) { values (\"$clock_latency\"); }
        }"
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : $input_capacitance;
        timing () {
          related_pin : \"core_clk\";
          timing_type : setup_rising;
          rise_constraint (scalar) { values (\"$input_setup\"); }
          fall_constraint (scalar) { values (\"$input_setup\"); }
        }
        timing () {
          related_pin : \"core_clk\";
          timing_type : hold_rising;
          rise_constraint (scalar) { values (\"$input_hold\"); }
          fall_constraint (scalar) { values (\"$input_hold\"); }
        }"
    } else {
      puts $lib "      max_capacitance : [lindex $output_loads end];
        timing () {
          related_pin : \"core_clk\";
          timing_type : rising_edge;
          cell_rise (load_table) { values (\"[join $output_delay {, }]\"); }
          cell_fall (load_table) { values (\"[join $output_delay {, }]\"); }
          rise_transition (load_table) { values (\"[join $output_transition {, }]\"); }
          fall_transition (load_table) { values (\"[join $output_transition {, }]\"); }
        }"
    }
    puts $lib "    \}"
  }
  puts $lib "  }\n}"
  close $lib
}
