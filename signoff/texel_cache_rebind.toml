include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.common.toml", "signoff/texel_cache_rebind.frozen.toml"]
name = "texel_cache_rebind"
design = "build/rebind/design.json"

# release 1.1: the rebind change on release 1.0's routed layout
[vars]
flow = "build/flow"
rebind = "build/rebind"

[files]
synth = "$rebind/synth/texel_cache.v"
def = "$rebind/layout/texel_cache.def"
gds = "$rebind/gds/texel_cache.gds"

[[goal]]
figure = "bench_rebind_texels_per_kcycle"
min = 3950

# The netlist change copies 1,335 gates and adds 261 registers (the 256 line owners, the drop pulse and the
# dropped surface's number), 1,596 cells. Hold and timing repair on the touched paths, the 261 new scan hops and
# the 454 register inputs with new logic behind them, may add a quarter as many again, about 1.5 cells for each
# new register.
[[goal]]
figure = "cells_added"
max = 2000

# Start cells are locked while the new ones are legalized, so none may move.
[[goal]]
figure = "cells_moved"
max = 0

# The netlist change leaves 2,226 nets with new pins (1,596 of them new), and each repair cell allowed above
# cuts one more net in two. Wires of every other net are held.
[[goal]]
figure = "nets_rerouted"
max = 3100

# hand-off views of release 1.1 and the frozen table under version control, equal to the ones make writes
[[rebuilt]]
committed = "handoff_1_1/texel_cache.lef"
built = "build/handoff-rebind/texel_cache.lef"

[[rebuilt]]
committed = "handoff_1_1/texel_cache_*.lib"
built = "build/handoff-rebind/texel_cache_*.lib"

[[rebuilt]]
committed = "handoff_1_1/texel_cache_*.sdc"
built = "build/handoff-rebind/texel_cache_*.sdc"

[[rebuilt]]
committed = "handoff_1_1/texel_cache_scan_chains.txt"
built = "build/handoff-rebind/texel_cache_scan_chains.txt"

[[rebuilt]]
committed = "signoff/texel_cache_rebind.frozen.toml"
built = "build/rebind/frozen.toml"
