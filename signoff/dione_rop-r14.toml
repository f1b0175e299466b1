include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g10.toml", "signoff/dione_rop.bumps.toml"]
name = "dione_rop-r14"
design = "eco/dione_rop-eco1.json"

# the slice of release 1.4, with its spares
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice-r14/rop_slice.lef"
gds = "build/layout/views/rop_slice-r14/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice-r14/rop_slice_slow.lib", typical = "build/layout/views/rop_slice-r14/rop_slice_typ.lib", fast = "build/layout/views/rop_slice-r14/rop_slice_fast.lib" }

# release 1.4: the top laid out again from the 1.1 netlist on the 1.4 slice, from make r14-views
[files]
synth = "build/synth/dione_rop-eco1/dione_rop.v"
def = "build/layout/views/dione_rop-r14/dione_rop.def"
gds = "build/layout/views/dione_rop-r14/dione_rop.gds"

# the chip's abstract of the block stays that of 1.3
[frozen]
start = "build/layout/views/dione_rop-r13/dione_rop.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cell_area_um2"
max = 6250

[[goal]]
figure = "power_mw"
max = 205.9
