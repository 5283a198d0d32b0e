name,figure,value
texel_cache,bench_decode_beats,8
texel_cache,bench_decode_latency_cycles,13
texel_cache,bench_hit_latency_cycles,10
texel_cache,bench_hit_texels_per_kcycle,4000
texel_cache,cell_area_um2,9395.47
texel_cache,core_area_um2,33198.1
texel_cache,decode_latency_over_beats,5
texel_cache,die_area_um2,34012.2
texel_cache,excepted_endpoints,9048
texel_cache,exceptions,14
texel_cache,hold_slack_ns,0.00648
texel_cache,max_delays_ns,0.909
texel_cache,period_ns,0.909
texel_cache,power_mw,89.705
texel_cache,setup_slack_ns,0.016487
texel_cache,synth_cells,48139
texel_cache,timed_endpoints,57682
texel_cache,wire_length_um,498673
