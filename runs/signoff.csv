name,figure,value
rovuma_rast,bench_alarm_latency_cycles,2
rovuma_rast,bench_blend_rate_pct,98
rovuma_rast,bench_cycles,42141
rovuma_rast,cell_area_um2,12040.7
rovuma_rast,core_area_um2,30907.2
rovuma_rast,die_area_um2,31779.2
rovuma_rast,excepted_endpoints,412
rovuma_rast,exceptions,9
rovuma_rast,hold_slack_ns,0.011214
rovuma_rast,max_delays_ns,0.938
rovuma_rast,period_ns,0.938
rovuma_rast,power_mw,80.0993
rovuma_rast,setup_slack_ns,0.016103
rovuma_rast,synth_cells,80054
rovuma_rast,timed_endpoints,43860
rovuma_rast,wire_length_um,388010
