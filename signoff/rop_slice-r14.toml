include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice.g10.toml"]
name = "rop_slice-r14"

# release 1.4: the slice laid out again from its synthesis, from make slice-r14-views
[files]
synth = "build/synth/rop_slice/rop_slice.v"
def = "build/layout/views/rop_slice-r14/rop_slice.def"
gds = "build/layout/views/rop_slice-r14/rop_slice.gds"

# the chip's abstract of the slice stays that of 1.2
[frozen]
start = "build/layout/views/rop_slice-eco2/rop_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cell_area_um2"
max = 2170

[[goal]]
figure = "power_mw"
max = 24.69
