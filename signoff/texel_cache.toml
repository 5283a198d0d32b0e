include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.common.toml"]
design = "design.json"

# the layout folder; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/texel_cache.v"
def = "$flow/eco/texel_cache.def"
gds = "$flow/gds/texel_cache.gds"

# hand-off views under version control, equal to the ones make handoff writes
[[rebuilt]]
committed = "handoff/texel_cache.lef"
built = "build/handoff/texel_cache.lef"

[[rebuilt]]
committed = "handoff/texel_cache_*.lib"
built = "build/handoff/texel_cache_*.lib"

[[rebuilt]]
committed = "handoff/texel_cache_*.sdc"
built = "build/handoff/texel_cache_*.sdc"

[[rebuilt]]
committed = "handoff/texel_cache_scan_chains.txt"
built = "build/handoff/texel_cache_scan_chains.txt"

[[rebuilt]]
committed = "handoff/texel_cache_spares.txt"
built = "build/handoff/texel_cache_spares.txt"
