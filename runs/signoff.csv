name,figure,value
fetch_channel,bench_full_rate_pct_at_bound,100
fetch_channel,bench_full_rate_pct_beyond_bound,99.833
fetch_channel,cell_area_um2,3103.32
fetch_channel,core_area_um2,4589.11
fetch_channel,die_area_um2,4886.43
fetch_channel,excepted_endpoints,750
fetch_channel,exceptions,8
fetch_channel,hold_slack_ns,0.008374
fetch_channel,max_delays_ns,3
fetch_channel,period_ns,1
fetch_channel,power_mw,8.69742
fetch_channel,setup_slack_ns,0.0136
fetch_channel,synth_cells,16417
fetch_channel,timed_endpoints,27367
fetch_channel,wire_length_um,83762
