run,date_utc,rtl_commit,level,stage,setup_wns_high_ps,setup_tns_high_ps,setup_wns_low_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
fc-synth-64,2026-12-22 20:15,19631be,fetch_channel,synthesis,,,,,,,13094,1894.6,fetch_channel_tracker_entries.rst
fc-place-128a,2026-12-22 21:23,a0c559b,fetch_channel,detailed placement,-9.4,-9.7,+177.7,,,,16181,,fetch_channel_placement.rst
fc-place-128b,2026-12-22 21:55,90964d8,fetch_channel,detailed placement,+17.2,0.0,+146.0,,,,16102,2629.0,fetch_channel_placement.rst
