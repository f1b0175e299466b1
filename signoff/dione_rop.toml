include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.bumps.toml"]
design = "designs/dione_rop.json"

# routed top, from make top-views
[files]
synth = "build/synth/dione_rop/dione_rop.v"
def = "build/layout/views/dione_rop/dione_rop.def"
gds = "build/layout/views/dione_rop/dione_rop.gds"
