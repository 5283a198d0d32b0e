include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.common.toml"]
design = "design.json"

# the layout folder; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/texel_cache.v"
def = "$flow/eco/texel_cache.def"
gds = "$flow/gds/texel_cache.gds"
