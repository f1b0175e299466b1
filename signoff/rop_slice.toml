include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice.g10.toml"]

# routed slice, from make slice-views
[files]
synth = "build/synth/rop_slice/rop_slice.v"
def = "build/layout/views/rop_slice/rop_slice.def"
gds = "build/layout/views/rop_slice/rop_slice.gds"
