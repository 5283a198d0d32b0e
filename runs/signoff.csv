name,figure,value
texel_cache,bench_decode_beats,8
texel_cache,bench_decode_latency_cycles,13
texel_cache,bench_hit_latency_cycles,12
texel_cache,bench_hit_texels_per_kcycle,4000
texel_cache,bench_rebind_texels_per_kcycle,3968
texel_cache,cell_area_um2,10022.3
texel_cache,core_area_um2,34740.1
texel_cache,decode_latency_over_beats,5
texel_cache,die_area_um2,35572.9
texel_cache,excepted_endpoints,9076
texel_cache,exceptions,14
texel_cache,hold_slack_ns,0.003465
texel_cache,max_delays_ns,0.8
texel_cache,period_ns,0.8
texel_cache,power_mw,104.619
texel_cache,setup_slack_ns,0.023581
texel_cache,synth_cells,52136
texel_cache,timed_endpoints,60544
texel_cache,wire_length_um,543420
texel_cache_2_1,bench_decode_beats,8
texel_cache_2_1,bench_decode_latency_cycles,13
texel_cache_2_1,bench_hit_latency_cycles,12
texel_cache_2_1,bench_hit_texels_per_kcycle,4000
texel_cache_2_1,bench_rebind_texels_per_kcycle,3968
texel_cache_2_1,cell_area_um2,10022.3
texel_cache_2_1,core_area_um2,34740.1
texel_cache_2_1,decode_latency_over_beats,5
texel_cache_2_1,die_area_um2,35572.9
texel_cache_2_1,excepted_endpoints,9076
texel_cache_2_1,exceptions,14
texel_cache_2_1,hold_slack_ns,0.003465
texel_cache_2_1,max_delays_ns,0.8
texel_cache_2_1,period_ns,0.8
texel_cache_2_1,power_mw,104.62
texel_cache_2_1,setup_slack_ns,0.023581
texel_cache_2_1,synth_cells,51606
texel_cache_2_1,timed_endpoints,60544
texel_cache_2_1,wire_length_um,543498
texel_cache_rebind,bench_decode_beats,8
texel_cache_rebind,bench_decode_latency_cycles,13
texel_cache_rebind,bench_hit_latency_cycles,10
texel_cache_rebind,bench_hit_texels_per_kcycle,4000
texel_cache_rebind,bench_rebind_texels_per_kcycle,3972
texel_cache_rebind,cell_area_um2,9603.64
texel_cache_rebind,core_area_um2,33198.1
texel_cache_rebind,decode_latency_over_beats,5
texel_cache_rebind,die_area_um2,34012.2
texel_cache_rebind,excepted_endpoints,9072
texel_cache_rebind,exceptions,14
texel_cache_rebind,hold_slack_ns,0.006749
texel_cache_rebind,max_delays_ns,0.909
texel_cache_rebind,period_ns,0.909
texel_cache_rebind,power_mw,90.2186
texel_cache_rebind,setup_slack_ns,0.023859
texel_cache_rebind,synth_cells,49035
texel_cache_rebind,timed_endpoints,58726
texel_cache_rebind,wire_length_um,532920
