# the top with its eight slices runs long in the layout and timing tools
patience = 2

[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]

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
