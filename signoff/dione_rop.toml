include = "signoff/dione_rop.limits.toml"
design = "designs/dione_rop.json"
# the top with its eight slices runs long in the layout and timing tools
patience = 2

[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]

# the slice, a hardened partition, from its hand-off views
[[macro]]
name = "rop_slice"
lef = "build/layout/views/rop_slice/rop_slice.lef"
gds = "build/layout/views/rop_slice/rop_slice.gds"
lib = { slow = "build/layout/views/rop_slice/rop_slice_slow.lib", typical = "build/layout/views/rop_slice/rop_slice_typ.lib", fast = "build/layout/views/rop_slice/rop_slice_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/dione_rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dione_rop.shift.sdc"]

# shift keeps the functional port budgets
[[timing.port]]
name = "frag*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# resets: gpu_rst_n keeps most of its cycle for the spread to the farthest slice
[[timing.port]]
name = "gpu_rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 1.1]

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# routed top, from make top-views
[files]
synth = "build/synth/dione_rop/dione_rop.v"
def = "build/layout/views/dione_rop/dione_rop.def"
gds = "build/layout/views/dione_rop/dione_rop.gds"

# scan flip-flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in layout, after synthesis"

# configuration crossings in cfg_cdc
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_req$*", "u_cfg_cdc.config_ack$*", "u_cfg_cdc.status_req$*", "u_cfg_cdc.status_ack$*"]
reason = "four-phase request and acknowledge of the configuration and status copies, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_hold*", "u_cfg_cdc.status_hold*"]
reason = "holding registers without reset, loaded before the request rises and held until the acknowledge returns; the receiving shadows take them through a clock gate enabled by the synchronised request"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes single word accesses only, so burst type, protection and the byte address bits carry nothing, and htrans[1] alone tells an active transfer from an idle or busy one"

# AXI4 lengths and responses
[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts are at most 16 beats, so the upper half of the AXI4 length is always 0"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "a burst with a new ID waits until all older responses are in, so responses return in issue order and are matched without their ID"

# Bumps on the M9 straps of the mesh, every second strap of each net and
# every 43.008 um along it, VSS half a step from VDD.
[power]
sources.VDD = [
  ["M9", 1.880, 10.000], ["M9", 1.880, 53.008], ["M9", 1.880, 96.016], ["M9", 1.880, 139.024],
  ["M9", 1.880, 182.032], ["M9", 1.880, 225.040], ["M9", 1.880, 268.048], ["M9", 1.880, 311.056],
  ["M9", 1.880, 354.064], ["M9", 1.880, 397.072], ["M9", 1.880, 440.080], ["M9", 1.880, 483.088],
  ["M9", 1.880, 526.096], ["M9", 44.888, 10.000], ["M9", 44.888, 53.008], ["M9", 44.888, 96.016],
  ["M9", 44.888, 139.024], ["M9", 44.888, 182.032], ["M9", 44.888, 225.040], ["M9", 44.888, 268.048],
  ["M9", 44.888, 311.056], ["M9", 44.888, 354.064], ["M9", 44.888, 397.072], ["M9", 44.888, 440.080],
  ["M9", 44.888, 483.088], ["M9", 44.888, 526.096], ["M9", 87.896, 10.000], ["M9", 87.896, 53.008],
  ["M9", 87.896, 96.016], ["M9", 87.896, 139.024], ["M9", 87.896, 182.032], ["M9", 87.896, 225.040],
  ["M9", 87.896, 268.048], ["M9", 87.896, 311.056], ["M9", 87.896, 354.064], ["M9", 87.896, 397.072],
  ["M9", 87.896, 440.080], ["M9", 87.896, 483.088], ["M9", 87.896, 526.096], ["M9", 130.904, 10.000],
  ["M9", 130.904, 53.008], ["M9", 130.904, 96.016], ["M9", 173.912, 10.000], ["M9", 173.912, 53.008],
  ["M9", 173.912, 96.016], ["M9", 216.920, 10.000], ["M9", 216.920, 53.008], ["M9", 216.920, 96.016],
  ["M9", 259.928, 10.000], ["M9", 259.928, 53.008], ["M9", 259.928, 96.016], ["M9", 302.936, 10.000],
  ["M9", 302.936, 53.008], ["M9", 302.936, 96.016], ["M9", 345.944, 10.000], ["M9", 345.944, 53.008],
  ["M9", 345.944, 96.016], ["M9", 388.952, 10.000], ["M9", 388.952, 53.008], ["M9", 388.952, 96.016],
  ["M9", 431.960, 10.000], ["M9", 431.960, 53.008], ["M9", 431.960, 96.016],
]
sources.VSS = [
  ["M9", 12.632, 31.504], ["M9", 12.632, 74.512], ["M9", 12.632, 117.520], ["M9", 12.632, 160.528],
  ["M9", 12.632, 203.536], ["M9", 12.632, 246.544], ["M9", 12.632, 289.552], ["M9", 12.632, 332.560],
  ["M9", 12.632, 375.568], ["M9", 12.632, 418.576], ["M9", 12.632, 461.584], ["M9", 12.632, 504.592],
  ["M9", 55.640, 31.504], ["M9", 55.640, 74.512], ["M9", 55.640, 117.520], ["M9", 55.640, 160.528],
  ["M9", 55.640, 203.536], ["M9", 55.640, 246.544], ["M9", 55.640, 289.552], ["M9", 55.640, 332.560],
  ["M9", 55.640, 375.568], ["M9", 55.640, 418.576], ["M9", 55.640, 461.584], ["M9", 55.640, 504.592],
  ["M9", 98.648, 31.504], ["M9", 98.648, 74.512], ["M9", 98.648, 117.520], ["M9", 98.648, 160.528],
  ["M9", 98.648, 203.536], ["M9", 98.648, 246.544], ["M9", 98.648, 289.552], ["M9", 98.648, 332.560],
  ["M9", 98.648, 375.568], ["M9", 98.648, 418.576], ["M9", 98.648, 461.584], ["M9", 98.648, 504.592],
  ["M9", 141.656, 31.504], ["M9", 141.656, 74.512], ["M9", 141.656, 117.520], ["M9", 184.664, 31.504],
  ["M9", 184.664, 74.512], ["M9", 184.664, 117.520], ["M9", 227.672, 31.504], ["M9", 227.672, 74.512],
  ["M9", 227.672, 117.520], ["M9", 270.680, 31.504], ["M9", 270.680, 74.512], ["M9", 270.680, 117.520],
  ["M9", 313.688, 31.504], ["M9", 313.688, 74.512], ["M9", 313.688, 117.520], ["M9", 356.696, 31.504],
  ["M9", 356.696, 74.512], ["M9", 356.696, 117.520], ["M9", 399.704, 31.504], ["M9", 399.704, 74.512],
  ["M9", 399.704, 117.520], ["M9", 442.712, 31.504], ["M9", 442.712, 74.512], ["M9", 442.712, 117.520],
]
