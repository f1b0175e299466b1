include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice.g10.toml"]
name = "rop_slice-eco2"

# release 1.2: spare-cell groups on the routed 1.0 slice, from make slice-eco2-views
[files]
synth = "build/synth/rop_slice/rop_slice.v"
def = "build/layout/views/rop_slice-eco2/rop_slice.def"
gds = "build/layout/views/rop_slice-eco2/rop_slice.gds"

[frozen]
start = "build/layout/views/rop_slice/rop_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop*"]
reason = "the spare flip-flops are new cells whose clock pins are on their group's tie-low net, not on the clock; the clock tree check counts every added flip-flop as a change of the tree, so they are named here, and the project's spare check shows that no spare pin is on a clock net"

# 13 groups of 14 spares and nothing removed. The router routes the two tie
# nets of each group and moves the 18 nets whose wires lay over a spare's pin
# access; no other net changes.
[[goal]]
figure = "cells_added"
min = 182
max = 182

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44
