include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.common.toml"]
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
