include = ["signoff/dione_rop.limits.toml", "signoff/dione_rop.common.toml", "signoff/dione_rop.g11.toml", "signoff/dione_rop.bumps.toml"]
name = "dione_rop-g11-eco3"
design = "eco/dione_rop-g11-eco3.json"

# the slice of release 1.5, with its spares
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice-g11/rop_slice.lef"
gds = "build/layout/views/rop_slice-g11/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice-g11/rop_slice_slow.lib", typical = "build/layout/views/rop_slice-g11/rop_slice_typ.lib", fast = "build/layout/views/rop_slice-g11/rop_slice_fast.lib" }

# ECO 3 on the routed top of 1.5 (release 1.7, withdrawn; outside make signoff), from make g11-eco3-views
[files]
synth = "build/synth/dione_rop-eco3/dione_rop.v"
def = "build/layout/views/dione_rop-g11-eco3/dione_rop.def"
gds = "build/layout/views/dione_rop-g11-eco3/dione_rop.gds"

[frozen]
start = "build/layout/views/dione_rop-g11/dione_rop.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["remap36217", "u_cfg_cdc.u_fab_rst_sync.stage1$_SDFF_PP0_", "u_cfg_cdc.u_fab_rst_sync.q$_SDFF_PP0_", "u_cfg_cdc.config_current$_SDFFE_PP0P_"]
reason = "remap36217 is the AND2 gate that repair put last on the next state of bin_tile_ready; the patch replaces it by an AND3 gate that also takes config_current. The three registers are new: the synchroniser of the fabric reset into gpu_clk and config_current, each on the clock net of config_ack"

# the fabric reset into gpu_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fab_rst_n$*"]
reason = "the fabric side's registered reset, into a two-stage synchroniser in gpu_clk whose output clears config_current"

# the ECO's size: eight gates and three registers of the patch, one gate that
# it replaces, and the nets whose pins changed or whose wires lay in the new
# cells' way
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 23
