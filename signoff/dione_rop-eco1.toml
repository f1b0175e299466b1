include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g10.toml", "signoff/dione_rop.bumps.toml"]
name = "dione_rop-eco1"
design = "eco/dione_rop-eco1.json"

# the slice, a hardened partition, from its hand-off views
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice/rop_slice.lef"
gds = "build/layout/views/rop_slice/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice/rop_slice_slow.lib", typical = "build/layout/views/rop_slice/rop_slice_typ.lib", fast = "build/layout/views/rop_slice/rop_slice_fast.lib" }

# the ECO of release 1.1 on the routed 1.0 top, from make eco-views
[files]
synth = "build/synth/dione_rop-eco1/dione_rop.v"
def = "build/layout/views/dione_rop-eco1/dione_rop.def"
gds = "build/layout/views/dione_rop-eco1/dione_rop.gds"

[frozen]
start = "build/layout/views/dione_rop/dione_rop.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_41092_"]
reason = "_41092_ is the NOR2 gate that drove the next state of the descriptor handshake flop; the patch replaces it by an AND3 gate of the resynthesized netlist"

# the ECO's size: four gates of the patch, one gate that it replaces, and the
# twelve nets whose pins changed
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 12
