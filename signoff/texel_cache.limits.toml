kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis, the 1.1 GHz figures scaled by 1.25 / 1.1
[power]
macro_mw = { fakeram_256x64 = 4.6, fakeram7_64x256 = 6.9, fakeregfile_128x64 = 3.5 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# four texels per clock on a sustained hit stream
[[goal]]
figure = "bench_hit_texels_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 14

# last compressed sector to last bank write: seven cycles plus one per beat
[[goal]]
figure = "decode_latency_over_beats"
value = "bench_max_decode_latency_cycles - bench_decode_beats"
max = 7

# release 1.1's rebind workload: one surface rebound every 10,000 cycles under a hit stream
[[goal]]
figure = "bench_rebind_texels_per_kcycle"
min = 3950

# 89.7 mW at 1.1 GHz scaled by 1.25 / 1.1, with 8% for added pipeline registers and faster cells
[[goal]]
figure = "power_mw"
max = 110

# release 2.0's outline at its RTL freeze: the 149.04 x 238.68 um box (35,573 um2) of the first full pass, at 53% over the L, within 2%
[[goal]]
figure = "die_area_um2"
min = 34861
max = 36284
