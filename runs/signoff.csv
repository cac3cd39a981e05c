name,figure,value
cfe_top,bench_code_to_ar_ns,24.96
cfe_top,bench_last_beat_to_tile_ns,13.37
cfe_top,bench_low_rate_tile_rate_pct,49.77
cfe_top,bench_score_cycles_per_cluster,4
cfe_top,bench_tile_rate_pct,99.25
cfe_top,cell_area_um2,10437.7
cfe_top,core_area_um2,141109
cfe_top,die_area_um2,144942
cfe_top,excepted_endpoints,666
cfe_top,exceptions,18
cfe_top,hold_slack_ns,0.005816
cfe_top,max_delays_ns,1
cfe_top,period_ns,1
cfe_top,power_mw,209.695
cfe_top,setup_slack_ns,0.002992
cfe_top,synth_cells,49848
cfe_top,timed_endpoints,87839
cfe_top,wire_length_um,1.34882e+06
fetch_channel,bench_full_rate_pct_at_bound,100
fetch_channel,bench_full_rate_pct_beyond_bound,99.833
fetch_channel,cell_area_um2,3186.98
fetch_channel,core_area_um2,4589.11
fetch_channel,die_area_um2,4886.43
fetch_channel,excepted_endpoints,750
fetch_channel,exceptions,8
fetch_channel,hold_slack_ns,0.008028
fetch_channel,max_delays_ns,3
fetch_channel,period_ns,1
fetch_channel,power_mw,9.04046
fetch_channel,setup_slack_ns,0.01827
fetch_channel,synth_cells,16417
fetch_channel,timed_endpoints,27367
fetch_channel,wire_length_um,87965.5
