include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g10.toml", "signoff/dione_rop.bumps.toml"]
name = "dione_rop-eco2"
design = "eco/dione_rop-eco1.json"

# the slice of release 1.2, with its spares
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice-eco2/rop_slice.lef"
gds = "build/layout/views/rop_slice-eco2/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice-eco2/rop_slice_slow.lib", typical = "build/layout/views/rop_slice-eco2/rop_slice_typ.lib", fast = "build/layout/views/rop_slice-eco2/rop_slice_fast.lib" }

# release 1.2: spare-cell groups on the routed 1.1 top, from make top-eco2-views
[files]
synth = "build/synth/dione_rop-eco1/dione_rop.v"
def = "build/layout/views/dione_rop-eco2/dione_rop.def"
gds = "build/layout/views/dione_rop-eco2/dione_rop.gds"

[frozen]
start = "build/layout/views/dione_rop-eco1/dione_rop.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop*"]
reason = "the spare flip-flops are new cells whose clock pins are on their group's tie-low net, not on the clock; the clock tree check counts every added flip-flop as a change of the tree, so they are named here, and the project's spare check shows that no spare pin is on a clock net"

# 36 groups of 14 spares and nothing removed. The router routes the two tie
# nets of each group and moves the 82 nets whose wires lay over a spare's pin
# access; no other net changes.
[[goal]]
figure = "cells_added"
min = 504
max = 504

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 154
