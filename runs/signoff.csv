name,figure,value
guahayona_ce,bench_cfg_pass_cycles,3
guahayona_ce,bench_res_pass_cycles,3
guahayona_ce,bench_rx_channel_cycles,26880
guahayona_ce,cell_area_um2,7187.71
guahayona_ce,core_area_um2,38572.2
guahayona_ce,die_area_um2,40331.5
guahayona_ce,excepted_endpoints,1564
guahayona_ce,exceptions,5
guahayona_ce,hold_slack_ns,0.011292
guahayona_ce,max_delays_ns,1
guahayona_ce,period_ns,1
guahayona_ce,power_mw,69.6458
guahayona_ce,setup_slack_ns,0.2107
guahayona_ce,synth_cells,39124
guahayona_ce,timed_endpoints,51801
guahayona_ce,wire_length_um,313931
guahayona_ce-eco,bench_cfg_pass_cycles,3
guahayona_ce-eco,bench_res_pass_cycles,3
guahayona_ce-eco,bench_rx_channel_cycles,26880
guahayona_ce-eco,cell_area_um2,7187.71
guahayona_ce-eco,core_area_um2,38572.2
guahayona_ce-eco,die_area_um2,40331.5
guahayona_ce-eco,excepted_endpoints,1568
guahayona_ce-eco,exceptions,5
guahayona_ce-eco,hold_slack_ns,0.011292
guahayona_ce-eco,max_delays_ns,1
guahayona_ce-eco,period_ns,1
guahayona_ce-eco,power_mw,69.646
guahayona_ce-eco,setup_slack_ns,0.209292
guahayona_ce-eco,synth_cells,39680
guahayona_ce-eco,timed_endpoints,51803
guahayona_ce-eco,wire_length_um,314417
guahayona_ce_1200,bench_cfg_pass_cycles,3
guahayona_ce_1200,bench_res_pass_cycles,3
guahayona_ce_1200,bench_rx_channel_cycles,26880
guahayona_ce_1200,cell_area_um2,7187.71
guahayona_ce_1200,core_area_um2,38572.2
guahayona_ce_1200,die_area_um2,40331.5
guahayona_ce_1200,excepted_endpoints,1564
guahayona_ce_1200,exceptions,5
guahayona_ce_1200,hold_slack_ns,0.011292
guahayona_ce_1200,logic_power_mw,31.6719
guahayona_ce_1200,max_delays_ns,1
guahayona_ce_1200,period_ns,0.833
guahayona_ce_1200,power_mw,83.2577
guahayona_ce_1200,setup_slack_ns,0.048438
guahayona_ce_1200,synth_cells,39124
guahayona_ce_1200,timed_endpoints,51801
guahayona_ce_1200,wire_length_um,313931
guahayona_ce_1200-eco,bench_cfg_pass_cycles,3
guahayona_ce_1200-eco,bench_res_pass_cycles,3
guahayona_ce_1200-eco,bench_rx_channel_cycles,26880
guahayona_ce_1200-eco,cell_area_um2,7187.71
guahayona_ce_1200-eco,core_area_um2,38572.2
guahayona_ce_1200-eco,die_area_um2,40331.5
guahayona_ce_1200-eco,excepted_endpoints,1568
guahayona_ce_1200-eco,exceptions,5
guahayona_ce_1200-eco,hold_slack_ns,0.011292
guahayona_ce_1200-eco,logic_power_mw,31.6722
guahayona_ce_1200-eco,max_delays_ns,1
guahayona_ce_1200-eco,period_ns,0.833
guahayona_ce_1200-eco,power_mw,83.2579
guahayona_ce_1200-eco,setup_slack_ns,0.048397
guahayona_ce_1200-eco,synth_cells,39680
guahayona_ce_1200-eco,timed_endpoints,51803
guahayona_ce_1200-eco,wire_length_um,314417
guahayona_ce_compact,bench_cfg_pass_cycles,3
guahayona_ce_compact,bench_res_pass_cycles,3
guahayona_ce_compact,bench_rx_channel_cycles,26880
guahayona_ce_compact,cell_area_um2,7125.44
guahayona_ce_compact,core_area_um2,32564.5
guahayona_ce_compact,die_area_um2,34215.3
guahayona_ce_compact,excepted_endpoints,1568
guahayona_ce_compact,exceptions,5
guahayona_ce_compact,hold_slack_ns,0.008148
guahayona_ce_compact,max_delays_ns,1
guahayona_ce_compact,period_ns,1
guahayona_ce_compact,power_mw,69.1111
guahayona_ce_compact,setup_slack_ns,0.185226
guahayona_ce_compact,synth_cells,34269
guahayona_ce_compact,timed_endpoints,51806
guahayona_ce_compact,wire_length_um,283298
guahayona_ce_compact_1200,bench_cfg_pass_cycles,3
guahayona_ce_compact_1200,bench_res_pass_cycles,3
guahayona_ce_compact_1200,bench_rx_channel_cycles,26880
guahayona_ce_compact_1200,cell_area_um2,7125.44
guahayona_ce_compact_1200,core_area_um2,32564.5
guahayona_ce_compact_1200,die_area_um2,34215.3
guahayona_ce_compact_1200,excepted_endpoints,1568
guahayona_ce_compact_1200,exceptions,5
guahayona_ce_compact_1200,hold_slack_ns,0.008148
guahayona_ce_compact_1200,logic_power_mw,31.0273
guahayona_ce_compact_1200,max_delays_ns,1
guahayona_ce_compact_1200,period_ns,0.833
guahayona_ce_compact_1200,power_mw,82.6156
guahayona_ce_compact_1200,setup_slack_ns,0.043357
guahayona_ce_compact_1200,synth_cells,34269
guahayona_ce_compact_1200,timed_endpoints,51806
guahayona_ce_compact_1200,wire_length_um,283298
