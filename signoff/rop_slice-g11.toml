include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice.g11.toml"]
name = "rop_slice-g11"

# release 1.5: the slice laid out again at the 1.1 GHz grade, from make slice-g11-views
[files]
synth = "build/synth/rop_slice/rop_slice.v"
def = "build/layout/views/rop_slice-g11/rop_slice.def"
gds = "build/layout/views/rop_slice-g11/rop_slice.gds"

# a chip takes either grade with the abstract of 1.4
[frozen]
start = "build/layout/views/rop_slice-r14/rop_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]

# at most 5% above the 2,142.09 um2 of 1.4
[[goal]]
figure = "cell_area_um2"
max = 2250

# at most 3% above the 222.47 nJ of 1.4, from the release run of rop_slice-r14
[[goal]]
figure = "workload_energy_nj"
max = 229.14
