name,figure,value
txg_part,bench_beats_per_cycle,0.999
txg_part,bench_cycles,5143
txg_part,bench_whole_burst_beats_per_cycle,1
txg_part,cell_area_um2,7927.1
txg_part,core_area_um2,32592
txg_part,die_area_um2,34040.2
txg_part,excepted_endpoints,0
txg_part,exceptions,2
txg_part,hold_slack_ns,0.00031
txg_part,period_ns,0.94118
txg_part,power_mw,74.1188
txg_part,setup_slack_ns,0.007377
txg_part,synth_cells,39692
txg_part,timed_endpoints,40044
txg_part,wire_length_um,498510
txg_top,bench_beats_per_cycle,0.855
txg_top,bench_cycles,5313
txg_top,bench_whole_burst_beats_per_cycle,0.746
txg_top,cell_area_um2,8475.25
txg_top,core_area_um2,172832
txg_top,die_area_um2,181231
txg_top,excepted_endpoints,2342
txg_top,exceptions,16
txg_top,hold_slack_ns,0.00912
txg_top,max_delays_ns,10.9412
txg_top,period_ns,0.94118
txg_top,power_mw,312.842
txg_top,setup_slack_ns,0.003563
txg_top,synth_cells,28847
txg_top,timed_endpoints,54456
txg_top,wire_length_um,943193
