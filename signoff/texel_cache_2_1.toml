include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.common.toml"]
name = "texel_cache_2_1"
design = "build/release-2.1/design.json"

# release 2.1: ring operation 3 (invalidate surface), a metal-only ECO with spare cells on release 2.0's routed
# layout
[vars]
flow = "build/flow"
r21 = "build/release-2.1"

[files]
synth = "$r21/synth/texel_cache.v"
def = "$r21/layout/texel_cache.def"
gds = "$r21/gds/texel_cache.gds"

# The base layers (every cell, its master and its place, fill too) are release 2.0's; any metal layer may change.
[frozen]
start = "$flow/eco/texel_cache.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.1 is a metal-only ECO on release 2.0's routed layout: spare cells are reconnected, no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch (eco/spare_patch.py's record) changes the pins of 22 nets: 5 new nets from the spares' outputs, the
# 5 tie nets that lose the spares' inputs, and 12 logic nets that lose or gain a pin. The held-wire route may
# release one held net for each of the 25 spare pins that it connects (20 inputs, 5 outputs), where a held wire
# shuts the pin in or leaves a violation against it.
[[goal]]
figure = "nets_rerouted"
max = 47

# hand-off views of release 2.1, equal to the ones make writes
[[rebuilt]]
committed = "handoff_2_1/texel_cache.lef"
built = "build/handoff-2.1/texel_cache.lef"

[[rebuilt]]
committed = "handoff_2_1/texel_cache_*.lib"
built = "build/handoff-2.1/texel_cache_*.lib"

[[rebuilt]]
committed = "handoff_2_1/texel_cache_*.sdc"
built = "build/handoff-2.1/texel_cache_*.sdc"

[[rebuilt]]
committed = "handoff_2_1/texel_cache_scan_chains.txt"
built = "build/handoff-2.1/texel_cache_scan_chains.txt"

[[rebuilt]]
committed = "handoff_2_1/texel_cache_spares.txt"
built = "build/handoff-2.1/texel_cache_spares.txt"
