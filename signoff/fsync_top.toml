# Top sign-off configuration
include = ["signoff/fsync_top.limits.toml", "signoff/fsync_top.sources.toml", "signoff/fsync_top.common.toml"]
design = "designs/fsync_top.json"
patience = 3

[files]
synth = "build/synth/fsync_top/netlist.v"
def = "build/flow/fsync_top/final.def"
gds = "build/flow/fsync_top/final.gds"
