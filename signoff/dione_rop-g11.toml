include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g11.toml", "signoff/dione_rop.bumps.toml"]
name = "dione_rop-g11"
design = "eco/dione_rop-g11.json"

# the slice of release 1.5, with its spares
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice-g11/rop_slice.lef"
gds = "build/layout/views/rop_slice-g11/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice-g11/rop_slice_slow.lib", typical = "build/layout/views/rop_slice-g11/rop_slice_typ.lib", fast = "build/layout/views/rop_slice-g11/rop_slice_fast.lib" }

# release 1.5: the top laid out again at the 1.1 GHz grade from the 1.1 netlist, from make g11-views
[files]
synth = "build/synth/dione_rop-eco1/dione_rop.v"
def = "build/layout/views/dione_rop-g11/dione_rop.def"
gds = "build/layout/views/dione_rop-g11/dione_rop.gds"

# a chip takes either grade with the abstract of 1.4
[frozen]
start = "build/layout/views/dione_rop-r14/dione_rop.def"
keep = ["ports", "pins", "pin_order", "outline"]

# at most 5% above the 5,607.23 um2 of 1.4
[[goal]]
figure = "cell_area_um2"
max = 5890

# at most 3% above the 1,855.31 nJ of 1.4, from the release run of dione_rop-r14
[[goal]]
figure = "workload_energy_nj"
max = 1910.96
