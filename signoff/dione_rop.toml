include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g10.toml", "signoff/dione_rop.bumps.toml"]
design = "designs/dione_rop.json"

# the slice, a hardened partition, from its hand-off views
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice/rop_slice.lef"
gds = "build/layout/views/rop_slice/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice/rop_slice_slow.lib", typical = "build/layout/views/rop_slice/rop_slice_typ.lib", fast = "build/layout/views/rop_slice/rop_slice_fast.lib" }

# routed top, from make top-views
[files]
synth = "build/synth/dione_rop/dione_rop.v"
def = "build/layout/views/dione_rop/dione_rop.def"
gds = "build/layout/views/dione_rop/dione_rop.gds"
