name,figure,value
guahayona_ce,bench_cfg_pass_cycles,3
guahayona_ce,bench_res_pass_cycles,3
guahayona_ce,bench_rx_channel_cycles,26880
guahayona_ce,cell_area_um2,8155.7
guahayona_ce,core_area_um2,38572.2
guahayona_ce,die_area_um2,40331.5
guahayona_ce,excepted_endpoints,1564
guahayona_ce,exceptions,5
guahayona_ce,hold_slack_ns,0.010195
guahayona_ce,max_delays_ns,1
guahayona_ce,period_ns,1
guahayona_ce,power_mw,73.4765
guahayona_ce,setup_slack_ns,0.024478
guahayona_ce,synth_cells,47219
guahayona_ce,timed_endpoints,50259
guahayona_ce,wire_length_um,322002
