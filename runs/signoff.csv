name,figure,value
ascella_hmd,bench_bits_per_hit,15.97
ascella_hmd,bench_cycles,17481
ascella_hmd,bench_decode_rate_pct,97.95
ascella_hmd,bench_dense_decode_rate_pct,99.97
ascella_hmd,bench_mixed_decode_rate_pct,99.98
ascella_hmd,bench_staging_sizes_bits_per_hit,17.81
ascella_hmd,bench_staging_sizes_rate_pct,99.99
ascella_hmd,bench_staging_turns_bits_per_hit,17.07
ascella_hmd,bench_staging_turns_rate_pct,99.99
ascella_hmd,bench_wide_decode_rate_pct,99.97
ascella_hmd,cell_area_um2,2.1618e+06
ascella_hmd,core_area_um2,8.45554e+06
ascella_hmd,die_area_um2,8.58001e+06
ascella_hmd,excepted_endpoints,12
ascella_hmd,exceptions,7
ascella_hmd,hold_slack_ns,0.152354
ascella_hmd,max_delays_ns,6.6665
ascella_hmd,period_ns,13.333
ascella_hmd,power_mw,285.51
ascella_hmd,setup_slack_ns,0.733435
ascella_hmd,synth_cells,169712
ascella_hmd,timed_endpoints,106755
ascella_hmd,wire_length_um,1.08652e+07
ascella_hmd_78mhz,bench_bits_per_hit,15.97
ascella_hmd_78mhz,bench_cycles,17481
ascella_hmd_78mhz,bench_decode_rate_pct,97.95
ascella_hmd_78mhz,bench_dense_decode_rate_pct,99.97
ascella_hmd_78mhz,bench_mixed_decode_rate_pct,99.98
ascella_hmd_78mhz,bench_staging_sizes_bits_per_hit,17.81
ascella_hmd_78mhz,bench_staging_sizes_rate_pct,99.99
ascella_hmd_78mhz,bench_staging_turns_bits_per_hit,17.07
ascella_hmd_78mhz,bench_staging_turns_rate_pct,99.99
ascella_hmd_78mhz,bench_wide_decode_rate_pct,99.97
ascella_hmd_78mhz,cell_area_um2,2.1618e+06
ascella_hmd_78mhz,core_area_um2,8.45554e+06
ascella_hmd_78mhz,die_area_um2,8.58001e+06
ascella_hmd_78mhz,excepted_endpoints,12
ascella_hmd_78mhz,exceptions,7
ascella_hmd_78mhz,hold_slack_ns,0.152354
ascella_hmd_78mhz,max_delays_ns,6.4105
ascella_hmd_78mhz,period_ns,12.821
ascella_hmd_78mhz,power_mw,294.988
ascella_hmd_78mhz,setup_slack_ns,0.221425
ascella_hmd_78mhz,synth_cells,169712
ascella_hmd_78mhz,timed_endpoints,106755
ascella_hmd_78mhz,wire_length_um,1.08653e+07
