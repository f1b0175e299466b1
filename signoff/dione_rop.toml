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

# Bumps on the M9 straps of the mesh, every second strap pair of each net and
# every 43.008 um along it, VSS half a step from VDD. Each 16 um pad is given
# as the points of its own net's straps under it, five along each strap.
[power]
sources.VDD = [
  ["M9", 1.880, 3.600], ["M9", 1.880, 6.800], ["M9", 1.880, 10.000], ["M9", 1.880, 13.200], ["M9", 1.880, 16.400],
  ["M9", 7.256, 3.600], ["M9", 7.256, 6.800], ["M9", 7.256, 10.000], ["M9", 7.256, 13.200], ["M9", 7.256, 16.400],
  ["M9", 1.880, 46.608], ["M9", 1.880, 49.808], ["M9", 1.880, 53.008], ["M9", 1.880, 56.208], ["M9", 1.880, 59.408],
  ["M9", 7.256, 46.608], ["M9", 7.256, 49.808], ["M9", 7.256, 53.008], ["M9", 7.256, 56.208], ["M9", 7.256, 59.408],
  ["M9", 1.880, 89.616], ["M9", 1.880, 92.816], ["M9", 1.880, 96.016], ["M9", 1.880, 99.216], ["M9", 1.880, 102.416],
  ["M9", 7.256, 89.616], ["M9", 7.256, 92.816], ["M9", 7.256, 96.016], ["M9", 7.256, 99.216], ["M9", 7.256, 102.416],
  ["M9", 1.880, 132.624], ["M9", 1.880, 135.824], ["M9", 1.880, 139.024], ["M9", 1.880, 142.224], ["M9", 1.880, 145.424],
  ["M9", 7.256, 132.624], ["M9", 7.256, 135.824], ["M9", 7.256, 139.024], ["M9", 7.256, 142.224], ["M9", 7.256, 145.424],
  ["M9", 1.880, 175.632], ["M9", 1.880, 178.832], ["M9", 1.880, 182.032], ["M9", 1.880, 185.232], ["M9", 1.880, 188.432],
  ["M9", 7.256, 175.632], ["M9", 7.256, 178.832], ["M9", 7.256, 182.032], ["M9", 7.256, 185.232], ["M9", 7.256, 188.432],
  ["M9", 1.880, 218.640], ["M9", 1.880, 221.840], ["M9", 1.880, 225.040], ["M9", 1.880, 228.240], ["M9", 1.880, 231.440],
  ["M9", 7.256, 218.640], ["M9", 7.256, 221.840], ["M9", 7.256, 225.040], ["M9", 7.256, 228.240], ["M9", 7.256, 231.440],
  ["M9", 1.880, 261.648], ["M9", 1.880, 264.848], ["M9", 1.880, 268.048], ["M9", 1.880, 271.248], ["M9", 1.880, 274.448],
  ["M9", 7.256, 261.648], ["M9", 7.256, 264.848], ["M9", 7.256, 268.048], ["M9", 7.256, 271.248], ["M9", 7.256, 274.448],
  ["M9", 1.880, 304.656], ["M9", 1.880, 307.856], ["M9", 1.880, 311.056], ["M9", 1.880, 314.256], ["M9", 1.880, 317.456],
  ["M9", 7.256, 304.656], ["M9", 7.256, 307.856], ["M9", 7.256, 311.056], ["M9", 7.256, 314.256], ["M9", 7.256, 317.456],
  ["M9", 1.880, 347.664], ["M9", 1.880, 350.864], ["M9", 1.880, 354.064], ["M9", 1.880, 357.264], ["M9", 1.880, 360.464],
  ["M9", 7.256, 347.664], ["M9", 7.256, 350.864], ["M9", 7.256, 354.064], ["M9", 7.256, 357.264], ["M9", 7.256, 360.464],
  ["M9", 1.880, 390.672], ["M9", 1.880, 393.872], ["M9", 1.880, 397.072], ["M9", 1.880, 400.272], ["M9", 1.880, 403.472],
  ["M9", 7.256, 390.672], ["M9", 7.256, 393.872], ["M9", 7.256, 397.072], ["M9", 7.256, 400.272], ["M9", 7.256, 403.472],
  ["M9", 1.880, 433.680], ["M9", 1.880, 436.880], ["M9", 1.880, 440.080], ["M9", 1.880, 443.280], ["M9", 1.880, 446.480],
  ["M9", 7.256, 433.680], ["M9", 7.256, 436.880], ["M9", 7.256, 440.080], ["M9", 7.256, 443.280], ["M9", 7.256, 446.480],
  ["M9", 1.880, 476.688], ["M9", 1.880, 479.888], ["M9", 1.880, 483.088], ["M9", 1.880, 486.288], ["M9", 1.880, 489.488],
  ["M9", 7.256, 476.688], ["M9", 7.256, 479.888], ["M9", 7.256, 483.088], ["M9", 7.256, 486.288], ["M9", 7.256, 489.488],
  ["M9", 1.880, 519.696], ["M9", 1.880, 522.896], ["M9", 1.880, 526.096], ["M9", 1.880, 529.296], ["M9", 1.880, 532.496],
  ["M9", 7.256, 519.696], ["M9", 7.256, 522.896], ["M9", 7.256, 526.096], ["M9", 7.256, 529.296], ["M9", 7.256, 532.496],
  ["M9", 44.888, 3.600], ["M9", 44.888, 6.800], ["M9", 44.888, 10.000], ["M9", 44.888, 13.200], ["M9", 44.888, 16.400],
  ["M9", 50.264, 3.600], ["M9", 50.264, 6.800], ["M9", 50.264, 10.000], ["M9", 50.264, 13.200], ["M9", 50.264, 16.400],
  ["M9", 44.888, 46.608], ["M9", 44.888, 49.808], ["M9", 44.888, 53.008], ["M9", 44.888, 56.208], ["M9", 44.888, 59.408],
  ["M9", 50.264, 46.608], ["M9", 50.264, 49.808], ["M9", 50.264, 53.008], ["M9", 50.264, 56.208], ["M9", 50.264, 59.408],
  ["M9", 44.888, 89.616], ["M9", 44.888, 92.816], ["M9", 44.888, 96.016], ["M9", 44.888, 99.216], ["M9", 44.888, 102.416],
  ["M9", 50.264, 89.616], ["M9", 50.264, 92.816], ["M9", 50.264, 96.016], ["M9", 50.264, 99.216], ["M9", 50.264, 102.416],
  ["M9", 44.888, 132.624], ["M9", 44.888, 135.824], ["M9", 44.888, 139.024], ["M9", 44.888, 142.224], ["M9", 44.888, 145.424],
  ["M9", 50.264, 132.624], ["M9", 50.264, 135.824], ["M9", 50.264, 139.024], ["M9", 50.264, 142.224], ["M9", 50.264, 145.424],
  ["M9", 44.888, 175.632], ["M9", 44.888, 178.832], ["M9", 44.888, 182.032], ["M9", 44.888, 185.232], ["M9", 44.888, 188.432],
  ["M9", 50.264, 175.632], ["M9", 50.264, 178.832], ["M9", 50.264, 182.032], ["M9", 50.264, 185.232], ["M9", 50.264, 188.432],
  ["M9", 44.888, 218.640], ["M9", 44.888, 221.840], ["M9", 44.888, 225.040], ["M9", 44.888, 228.240], ["M9", 44.888, 231.440],
  ["M9", 50.264, 218.640], ["M9", 50.264, 221.840], ["M9", 50.264, 225.040], ["M9", 50.264, 228.240], ["M9", 50.264, 231.440],
  ["M9", 44.888, 261.648], ["M9", 44.888, 264.848], ["M9", 44.888, 268.048], ["M9", 44.888, 271.248], ["M9", 44.888, 274.448],
  ["M9", 50.264, 261.648], ["M9", 50.264, 264.848], ["M9", 50.264, 268.048], ["M9", 50.264, 271.248], ["M9", 50.264, 274.448],
  ["M9", 44.888, 304.656], ["M9", 44.888, 307.856], ["M9", 44.888, 311.056], ["M9", 44.888, 314.256], ["M9", 44.888, 317.456],
  ["M9", 50.264, 304.656], ["M9", 50.264, 307.856], ["M9", 50.264, 311.056], ["M9", 50.264, 314.256], ["M9", 50.264, 317.456],
  ["M9", 44.888, 347.664], ["M9", 44.888, 350.864], ["M9", 44.888, 354.064], ["M9", 44.888, 357.264], ["M9", 44.888, 360.464],
  ["M9", 50.264, 347.664], ["M9", 50.264, 350.864], ["M9", 50.264, 354.064], ["M9", 50.264, 357.264], ["M9", 50.264, 360.464],
  ["M9", 44.888, 390.672], ["M9", 44.888, 393.872], ["M9", 44.888, 397.072], ["M9", 44.888, 400.272], ["M9", 44.888, 403.472],
  ["M9", 50.264, 390.672], ["M9", 50.264, 393.872], ["M9", 50.264, 397.072], ["M9", 50.264, 400.272], ["M9", 50.264, 403.472],
  ["M9", 44.888, 433.680], ["M9", 44.888, 436.880], ["M9", 44.888, 440.080], ["M9", 44.888, 443.280], ["M9", 44.888, 446.480],
  ["M9", 50.264, 433.680], ["M9", 50.264, 436.880], ["M9", 50.264, 440.080], ["M9", 50.264, 443.280], ["M9", 50.264, 446.480],
  ["M9", 44.888, 476.688], ["M9", 44.888, 479.888], ["M9", 44.888, 483.088], ["M9", 44.888, 486.288], ["M9", 44.888, 489.488],
  ["M9", 50.264, 476.688], ["M9", 50.264, 479.888], ["M9", 50.264, 483.088], ["M9", 50.264, 486.288], ["M9", 50.264, 489.488],
  ["M9", 44.888, 519.696], ["M9", 44.888, 522.896], ["M9", 44.888, 526.096], ["M9", 44.888, 529.296], ["M9", 44.888, 532.496],
  ["M9", 50.264, 519.696], ["M9", 50.264, 522.896], ["M9", 50.264, 526.096], ["M9", 50.264, 529.296], ["M9", 50.264, 532.496],
  ["M9", 87.896, 3.600], ["M9", 87.896, 6.800], ["M9", 87.896, 10.000], ["M9", 87.896, 13.200], ["M9", 87.896, 16.400],
  ["M9", 93.272, 3.600], ["M9", 93.272, 6.800], ["M9", 93.272, 10.000], ["M9", 93.272, 13.200], ["M9", 93.272, 16.400],
  ["M9", 87.896, 46.608], ["M9", 87.896, 49.808], ["M9", 87.896, 53.008], ["M9", 87.896, 56.208], ["M9", 87.896, 59.408],
  ["M9", 93.272, 46.608], ["M9", 93.272, 49.808], ["M9", 93.272, 53.008], ["M9", 93.272, 56.208], ["M9", 93.272, 59.408],
  ["M9", 87.896, 89.616], ["M9", 87.896, 92.816], ["M9", 87.896, 96.016], ["M9", 87.896, 99.216], ["M9", 87.896, 102.416],
  ["M9", 93.272, 89.616], ["M9", 93.272, 92.816], ["M9", 93.272, 96.016], ["M9", 93.272, 99.216], ["M9", 93.272, 102.416],
  ["M9", 87.896, 132.624], ["M9", 87.896, 135.824], ["M9", 87.896, 139.024], ["M9", 87.896, 142.224], ["M9", 87.896, 145.424],
  ["M9", 93.272, 132.624], ["M9", 93.272, 135.824], ["M9", 93.272, 139.024], ["M9", 93.272, 142.224], ["M9", 93.272, 145.424],
  ["M9", 87.896, 175.632], ["M9", 87.896, 178.832], ["M9", 87.896, 182.032], ["M9", 87.896, 185.232], ["M9", 87.896, 188.432],
  ["M9", 93.272, 175.632], ["M9", 93.272, 178.832], ["M9", 93.272, 182.032], ["M9", 93.272, 185.232], ["M9", 93.272, 188.432],
  ["M9", 87.896, 218.640], ["M9", 87.896, 221.840], ["M9", 87.896, 225.040], ["M9", 87.896, 228.240], ["M9", 87.896, 231.440],
  ["M9", 93.272, 218.640], ["M9", 93.272, 221.840], ["M9", 93.272, 225.040], ["M9", 93.272, 228.240], ["M9", 93.272, 231.440],
  ["M9", 87.896, 261.648], ["M9", 87.896, 264.848], ["M9", 87.896, 268.048], ["M9", 87.896, 271.248], ["M9", 87.896, 274.448],
  ["M9", 93.272, 261.648], ["M9", 93.272, 264.848], ["M9", 93.272, 268.048], ["M9", 93.272, 271.248], ["M9", 93.272, 274.448],
  ["M9", 87.896, 304.656], ["M9", 87.896, 307.856], ["M9", 87.896, 311.056], ["M9", 87.896, 314.256], ["M9", 87.896, 317.456],
  ["M9", 93.272, 304.656], ["M9", 93.272, 307.856], ["M9", 93.272, 311.056], ["M9", 93.272, 314.256], ["M9", 93.272, 317.456],
  ["M9", 87.896, 347.664], ["M9", 87.896, 350.864], ["M9", 87.896, 354.064], ["M9", 87.896, 357.264], ["M9", 87.896, 360.464],
  ["M9", 93.272, 347.664], ["M9", 93.272, 350.864], ["M9", 93.272, 354.064], ["M9", 93.272, 357.264], ["M9", 93.272, 360.464],
  ["M9", 87.896, 390.672], ["M9", 87.896, 393.872], ["M9", 87.896, 397.072], ["M9", 87.896, 400.272], ["M9", 87.896, 403.472],
  ["M9", 93.272, 390.672], ["M9", 93.272, 393.872], ["M9", 93.272, 397.072], ["M9", 93.272, 400.272], ["M9", 93.272, 403.472],
  ["M9", 87.896, 433.680], ["M9", 87.896, 436.880], ["M9", 87.896, 440.080], ["M9", 87.896, 443.280], ["M9", 87.896, 446.480],
  ["M9", 93.272, 433.680], ["M9", 93.272, 436.880], ["M9", 93.272, 440.080], ["M9", 93.272, 443.280], ["M9", 93.272, 446.480],
  ["M9", 87.896, 476.688], ["M9", 87.896, 479.888], ["M9", 87.896, 483.088], ["M9", 87.896, 486.288], ["M9", 87.896, 489.488],
  ["M9", 93.272, 476.688], ["M9", 93.272, 479.888], ["M9", 93.272, 483.088], ["M9", 93.272, 486.288], ["M9", 93.272, 489.488],
  ["M9", 87.896, 519.696], ["M9", 87.896, 522.896], ["M9", 87.896, 526.096], ["M9", 87.896, 529.296], ["M9", 87.896, 532.496],
  ["M9", 93.272, 519.696], ["M9", 93.272, 522.896], ["M9", 93.272, 526.096], ["M9", 93.272, 529.296], ["M9", 93.272, 532.496],
  ["M9", 130.904, 3.600], ["M9", 130.904, 6.800], ["M9", 130.904, 10.000], ["M9", 130.904, 13.200], ["M9", 130.904, 16.400],
  ["M9", 136.280, 3.600], ["M9", 136.280, 6.800], ["M9", 136.280, 10.000], ["M9", 136.280, 13.200], ["M9", 136.280, 16.400],
  ["M9", 130.904, 46.608], ["M9", 130.904, 49.808], ["M9", 130.904, 53.008], ["M9", 130.904, 56.208], ["M9", 130.904, 59.408],
  ["M9", 136.280, 46.608], ["M9", 136.280, 49.808], ["M9", 136.280, 53.008], ["M9", 136.280, 56.208], ["M9", 136.280, 59.408],
  ["M9", 130.904, 89.616], ["M9", 130.904, 92.816], ["M9", 130.904, 96.016], ["M9", 130.904, 99.216], ["M9", 130.904, 102.416],
  ["M9", 136.280, 89.616], ["M9", 136.280, 92.816], ["M9", 136.280, 96.016], ["M9", 136.280, 99.216], ["M9", 136.280, 102.416],
  ["M9", 173.912, 3.600], ["M9", 173.912, 6.800], ["M9", 173.912, 10.000], ["M9", 173.912, 13.200], ["M9", 173.912, 16.400],
  ["M9", 179.288, 3.600], ["M9", 179.288, 6.800], ["M9", 179.288, 10.000], ["M9", 179.288, 13.200], ["M9", 179.288, 16.400],
  ["M9", 173.912, 46.608], ["M9", 173.912, 49.808], ["M9", 173.912, 53.008], ["M9", 173.912, 56.208], ["M9", 173.912, 59.408],
  ["M9", 179.288, 46.608], ["M9", 179.288, 49.808], ["M9", 179.288, 53.008], ["M9", 179.288, 56.208], ["M9", 179.288, 59.408],
  ["M9", 173.912, 89.616], ["M9", 173.912, 92.816], ["M9", 173.912, 96.016], ["M9", 173.912, 99.216], ["M9", 173.912, 102.416],
  ["M9", 179.288, 89.616], ["M9", 179.288, 92.816], ["M9", 179.288, 96.016], ["M9", 179.288, 99.216], ["M9", 179.288, 102.416],
  ["M9", 216.920, 3.600], ["M9", 216.920, 6.800], ["M9", 216.920, 10.000], ["M9", 216.920, 13.200], ["M9", 216.920, 16.400],
  ["M9", 222.296, 3.600], ["M9", 222.296, 6.800], ["M9", 222.296, 10.000], ["M9", 222.296, 13.200], ["M9", 222.296, 16.400],
  ["M9", 216.920, 46.608], ["M9", 216.920, 49.808], ["M9", 216.920, 53.008], ["M9", 216.920, 56.208], ["M9", 216.920, 59.408],
  ["M9", 222.296, 46.608], ["M9", 222.296, 49.808], ["M9", 222.296, 53.008], ["M9", 222.296, 56.208], ["M9", 222.296, 59.408],
  ["M9", 216.920, 89.616], ["M9", 216.920, 92.816], ["M9", 216.920, 96.016], ["M9", 216.920, 99.216], ["M9", 216.920, 102.416],
  ["M9", 222.296, 89.616], ["M9", 222.296, 92.816], ["M9", 222.296, 96.016], ["M9", 222.296, 99.216], ["M9", 222.296, 102.416],
  ["M9", 259.928, 3.600], ["M9", 259.928, 6.800], ["M9", 259.928, 10.000], ["M9", 259.928, 13.200], ["M9", 259.928, 16.400],
  ["M9", 265.304, 3.600], ["M9", 265.304, 6.800], ["M9", 265.304, 10.000], ["M9", 265.304, 13.200], ["M9", 265.304, 16.400],
  ["M9", 259.928, 46.608], ["M9", 259.928, 49.808], ["M9", 259.928, 53.008], ["M9", 259.928, 56.208], ["M9", 259.928, 59.408],
  ["M9", 265.304, 46.608], ["M9", 265.304, 49.808], ["M9", 265.304, 53.008], ["M9", 265.304, 56.208], ["M9", 265.304, 59.408],
  ["M9", 259.928, 89.616], ["M9", 259.928, 92.816], ["M9", 259.928, 96.016], ["M9", 259.928, 99.216], ["M9", 259.928, 102.416],
  ["M9", 265.304, 89.616], ["M9", 265.304, 92.816], ["M9", 265.304, 96.016], ["M9", 265.304, 99.216], ["M9", 265.304, 102.416],
  ["M9", 302.936, 3.600], ["M9", 302.936, 6.800], ["M9", 302.936, 10.000], ["M9", 302.936, 13.200], ["M9", 302.936, 16.400],
  ["M9", 308.312, 3.600], ["M9", 308.312, 6.800], ["M9", 308.312, 10.000], ["M9", 308.312, 13.200], ["M9", 308.312, 16.400],
  ["M9", 302.936, 46.608], ["M9", 302.936, 49.808], ["M9", 302.936, 53.008], ["M9", 302.936, 56.208], ["M9", 302.936, 59.408],
  ["M9", 308.312, 46.608], ["M9", 308.312, 49.808], ["M9", 308.312, 53.008], ["M9", 308.312, 56.208], ["M9", 308.312, 59.408],
  ["M9", 302.936, 89.616], ["M9", 302.936, 92.816], ["M9", 302.936, 96.016], ["M9", 302.936, 99.216], ["M9", 302.936, 102.416],
  ["M9", 308.312, 89.616], ["M9", 308.312, 92.816], ["M9", 308.312, 96.016], ["M9", 308.312, 99.216], ["M9", 308.312, 102.416],
  ["M9", 345.944, 3.600], ["M9", 345.944, 6.800], ["M9", 345.944, 10.000], ["M9", 345.944, 13.200], ["M9", 345.944, 16.400],
  ["M9", 351.320, 3.600], ["M9", 351.320, 6.800], ["M9", 351.320, 10.000], ["M9", 351.320, 13.200], ["M9", 351.320, 16.400],
  ["M9", 345.944, 46.608], ["M9", 345.944, 49.808], ["M9", 345.944, 53.008], ["M9", 345.944, 56.208], ["M9", 345.944, 59.408],
  ["M9", 351.320, 46.608], ["M9", 351.320, 49.808], ["M9", 351.320, 53.008], ["M9", 351.320, 56.208], ["M9", 351.320, 59.408],
  ["M9", 345.944, 89.616], ["M9", 345.944, 92.816], ["M9", 345.944, 96.016], ["M9", 345.944, 99.216], ["M9", 345.944, 102.416],
  ["M9", 351.320, 89.616], ["M9", 351.320, 92.816], ["M9", 351.320, 96.016], ["M9", 351.320, 99.216], ["M9", 351.320, 102.416],
  ["M9", 388.952, 3.600], ["M9", 388.952, 6.800], ["M9", 388.952, 10.000], ["M9", 388.952, 13.200], ["M9", 388.952, 16.400],
  ["M9", 394.328, 3.600], ["M9", 394.328, 6.800], ["M9", 394.328, 10.000], ["M9", 394.328, 13.200], ["M9", 394.328, 16.400],
  ["M9", 388.952, 46.608], ["M9", 388.952, 49.808], ["M9", 388.952, 53.008], ["M9", 388.952, 56.208], ["M9", 388.952, 59.408],
  ["M9", 394.328, 46.608], ["M9", 394.328, 49.808], ["M9", 394.328, 53.008], ["M9", 394.328, 56.208], ["M9", 394.328, 59.408],
  ["M9", 388.952, 89.616], ["M9", 388.952, 92.816], ["M9", 388.952, 96.016], ["M9", 388.952, 99.216], ["M9", 388.952, 102.416],
  ["M9", 394.328, 89.616], ["M9", 394.328, 92.816], ["M9", 394.328, 96.016], ["M9", 394.328, 99.216], ["M9", 394.328, 102.416],
  ["M9", 431.960, 3.600], ["M9", 431.960, 6.800], ["M9", 431.960, 10.000], ["M9", 431.960, 13.200], ["M9", 431.960, 16.400],
  ["M9", 437.336, 3.600], ["M9", 437.336, 6.800], ["M9", 437.336, 10.000], ["M9", 437.336, 13.200], ["M9", 437.336, 16.400],
  ["M9", 431.960, 46.608], ["M9", 431.960, 49.808], ["M9", 431.960, 53.008], ["M9", 431.960, 56.208], ["M9", 431.960, 59.408],
  ["M9", 437.336, 46.608], ["M9", 437.336, 49.808], ["M9", 437.336, 53.008], ["M9", 437.336, 56.208], ["M9", 437.336, 59.408],
  ["M9", 431.960, 89.616], ["M9", 431.960, 92.816], ["M9", 431.960, 96.016], ["M9", 431.960, 99.216], ["M9", 431.960, 102.416],
  ["M9", 437.336, 89.616], ["M9", 437.336, 92.816], ["M9", 437.336, 96.016], ["M9", 437.336, 99.216], ["M9", 437.336, 102.416],
]
sources.VSS = [
  ["M9", 12.632, 25.104], ["M9", 12.632, 28.304], ["M9", 12.632, 31.504], ["M9", 12.632, 34.704], ["M9", 12.632, 37.904],
  ["M9", 18.008, 25.104], ["M9", 18.008, 28.304], ["M9", 18.008, 31.504], ["M9", 18.008, 34.704], ["M9", 18.008, 37.904],
  ["M9", 12.632, 68.112], ["M9", 12.632, 71.312], ["M9", 12.632, 74.512], ["M9", 12.632, 77.712], ["M9", 12.632, 80.912],
  ["M9", 18.008, 68.112], ["M9", 18.008, 71.312], ["M9", 18.008, 74.512], ["M9", 18.008, 77.712], ["M9", 18.008, 80.912],
  ["M9", 12.632, 111.120], ["M9", 12.632, 114.320], ["M9", 12.632, 117.520], ["M9", 12.632, 120.720], ["M9", 12.632, 123.920],
  ["M9", 18.008, 111.120], ["M9", 18.008, 114.320], ["M9", 18.008, 117.520], ["M9", 18.008, 120.720], ["M9", 18.008, 123.920],
  ["M9", 12.632, 154.128], ["M9", 12.632, 157.328], ["M9", 12.632, 160.528], ["M9", 12.632, 163.728], ["M9", 12.632, 166.928],
  ["M9", 18.008, 154.128], ["M9", 18.008, 157.328], ["M9", 18.008, 160.528], ["M9", 18.008, 163.728], ["M9", 18.008, 166.928],
  ["M9", 12.632, 197.136], ["M9", 12.632, 200.336], ["M9", 12.632, 203.536], ["M9", 12.632, 206.736], ["M9", 12.632, 209.936],
  ["M9", 18.008, 197.136], ["M9", 18.008, 200.336], ["M9", 18.008, 203.536], ["M9", 18.008, 206.736], ["M9", 18.008, 209.936],
  ["M9", 12.632, 240.144], ["M9", 12.632, 243.344], ["M9", 12.632, 246.544], ["M9", 12.632, 249.744], ["M9", 12.632, 252.944],
  ["M9", 18.008, 240.144], ["M9", 18.008, 243.344], ["M9", 18.008, 246.544], ["M9", 18.008, 249.744], ["M9", 18.008, 252.944],
  ["M9", 12.632, 283.152], ["M9", 12.632, 286.352], ["M9", 12.632, 289.552], ["M9", 12.632, 292.752], ["M9", 12.632, 295.952],
  ["M9", 18.008, 283.152], ["M9", 18.008, 286.352], ["M9", 18.008, 289.552], ["M9", 18.008, 292.752], ["M9", 18.008, 295.952],
  ["M9", 12.632, 326.160], ["M9", 12.632, 329.360], ["M9", 12.632, 332.560], ["M9", 12.632, 335.760], ["M9", 12.632, 338.960],
  ["M9", 18.008, 326.160], ["M9", 18.008, 329.360], ["M9", 18.008, 332.560], ["M9", 18.008, 335.760], ["M9", 18.008, 338.960],
  ["M9", 12.632, 369.168], ["M9", 12.632, 372.368], ["M9", 12.632, 375.568], ["M9", 12.632, 378.768], ["M9", 12.632, 381.968],
  ["M9", 18.008, 369.168], ["M9", 18.008, 372.368], ["M9", 18.008, 375.568], ["M9", 18.008, 378.768], ["M9", 18.008, 381.968],
  ["M9", 12.632, 412.176], ["M9", 12.632, 415.376], ["M9", 12.632, 418.576], ["M9", 12.632, 421.776], ["M9", 12.632, 424.976],
  ["M9", 18.008, 412.176], ["M9", 18.008, 415.376], ["M9", 18.008, 418.576], ["M9", 18.008, 421.776], ["M9", 18.008, 424.976],
  ["M9", 12.632, 455.184], ["M9", 12.632, 458.384], ["M9", 12.632, 461.584], ["M9", 12.632, 464.784], ["M9", 12.632, 467.984],
  ["M9", 18.008, 455.184], ["M9", 18.008, 458.384], ["M9", 18.008, 461.584], ["M9", 18.008, 464.784], ["M9", 18.008, 467.984],
  ["M9", 12.632, 498.192], ["M9", 12.632, 501.392], ["M9", 12.632, 504.592], ["M9", 12.632, 507.792], ["M9", 12.632, 510.992],
  ["M9", 18.008, 498.192], ["M9", 18.008, 501.392], ["M9", 18.008, 504.592], ["M9", 18.008, 507.792], ["M9", 18.008, 510.992],
  ["M9", 55.640, 25.104], ["M9", 55.640, 28.304], ["M9", 55.640, 31.504], ["M9", 55.640, 34.704], ["M9", 55.640, 37.904],
  ["M9", 61.016, 25.104], ["M9", 61.016, 28.304], ["M9", 61.016, 31.504], ["M9", 61.016, 34.704], ["M9", 61.016, 37.904],
  ["M9", 55.640, 68.112], ["M9", 55.640, 71.312], ["M9", 55.640, 74.512], ["M9", 55.640, 77.712], ["M9", 55.640, 80.912],
  ["M9", 61.016, 68.112], ["M9", 61.016, 71.312], ["M9", 61.016, 74.512], ["M9", 61.016, 77.712], ["M9", 61.016, 80.912],
  ["M9", 55.640, 111.120], ["M9", 55.640, 114.320], ["M9", 55.640, 117.520], ["M9", 55.640, 120.720], ["M9", 55.640, 123.920],
  ["M9", 61.016, 111.120], ["M9", 61.016, 114.320], ["M9", 61.016, 117.520], ["M9", 61.016, 120.720], ["M9", 61.016, 123.920],
  ["M9", 55.640, 154.128], ["M9", 55.640, 157.328], ["M9", 55.640, 160.528], ["M9", 55.640, 163.728], ["M9", 55.640, 166.928],
  ["M9", 61.016, 154.128], ["M9", 61.016, 157.328], ["M9", 61.016, 160.528], ["M9", 61.016, 163.728], ["M9", 61.016, 166.928],
  ["M9", 55.640, 197.136], ["M9", 55.640, 200.336], ["M9", 55.640, 203.536], ["M9", 55.640, 206.736], ["M9", 55.640, 209.936],
  ["M9", 61.016, 197.136], ["M9", 61.016, 200.336], ["M9", 61.016, 203.536], ["M9", 61.016, 206.736], ["M9", 61.016, 209.936],
  ["M9", 55.640, 240.144], ["M9", 55.640, 243.344], ["M9", 55.640, 246.544], ["M9", 55.640, 249.744], ["M9", 55.640, 252.944],
  ["M9", 61.016, 240.144], ["M9", 61.016, 243.344], ["M9", 61.016, 246.544], ["M9", 61.016, 249.744], ["M9", 61.016, 252.944],
  ["M9", 55.640, 283.152], ["M9", 55.640, 286.352], ["M9", 55.640, 289.552], ["M9", 55.640, 292.752], ["M9", 55.640, 295.952],
  ["M9", 61.016, 283.152], ["M9", 61.016, 286.352], ["M9", 61.016, 289.552], ["M9", 61.016, 292.752], ["M9", 61.016, 295.952],
  ["M9", 55.640, 326.160], ["M9", 55.640, 329.360], ["M9", 55.640, 332.560], ["M9", 55.640, 335.760], ["M9", 55.640, 338.960],
  ["M9", 61.016, 326.160], ["M9", 61.016, 329.360], ["M9", 61.016, 332.560], ["M9", 61.016, 335.760], ["M9", 61.016, 338.960],
  ["M9", 55.640, 369.168], ["M9", 55.640, 372.368], ["M9", 55.640, 375.568], ["M9", 55.640, 378.768], ["M9", 55.640, 381.968],
  ["M9", 61.016, 369.168], ["M9", 61.016, 372.368], ["M9", 61.016, 375.568], ["M9", 61.016, 378.768], ["M9", 61.016, 381.968],
  ["M9", 55.640, 412.176], ["M9", 55.640, 415.376], ["M9", 55.640, 418.576], ["M9", 55.640, 421.776], ["M9", 55.640, 424.976],
  ["M9", 61.016, 412.176], ["M9", 61.016, 415.376], ["M9", 61.016, 418.576], ["M9", 61.016, 421.776], ["M9", 61.016, 424.976],
  ["M9", 55.640, 455.184], ["M9", 55.640, 458.384], ["M9", 55.640, 461.584], ["M9", 55.640, 464.784], ["M9", 55.640, 467.984],
  ["M9", 61.016, 455.184], ["M9", 61.016, 458.384], ["M9", 61.016, 461.584], ["M9", 61.016, 464.784], ["M9", 61.016, 467.984],
  ["M9", 55.640, 498.192], ["M9", 55.640, 501.392], ["M9", 55.640, 504.592], ["M9", 55.640, 507.792], ["M9", 55.640, 510.992],
  ["M9", 61.016, 498.192], ["M9", 61.016, 501.392], ["M9", 61.016, 504.592], ["M9", 61.016, 507.792], ["M9", 61.016, 510.992],
  ["M9", 98.648, 25.104], ["M9", 98.648, 28.304], ["M9", 98.648, 31.504], ["M9", 98.648, 34.704], ["M9", 98.648, 37.904],
  ["M9", 104.024, 25.104], ["M9", 104.024, 28.304], ["M9", 104.024, 31.504], ["M9", 104.024, 34.704], ["M9", 104.024, 37.904],
  ["M9", 98.648, 68.112], ["M9", 98.648, 71.312], ["M9", 98.648, 74.512], ["M9", 98.648, 77.712], ["M9", 98.648, 80.912],
  ["M9", 104.024, 68.112], ["M9", 104.024, 71.312], ["M9", 104.024, 74.512], ["M9", 104.024, 77.712], ["M9", 104.024, 80.912],
  ["M9", 98.648, 111.120], ["M9", 98.648, 114.320], ["M9", 98.648, 117.520], ["M9", 98.648, 120.720], ["M9", 98.648, 123.920],
  ["M9", 104.024, 111.120], ["M9", 104.024, 114.320], ["M9", 104.024, 117.520],
  ["M9", 98.648, 154.128], ["M9", 98.648, 157.328], ["M9", 98.648, 160.528], ["M9", 98.648, 163.728], ["M9", 98.648, 166.928],
  ["M9", 98.648, 197.136], ["M9", 98.648, 200.336], ["M9", 98.648, 203.536], ["M9", 98.648, 206.736], ["M9", 98.648, 209.936],
  ["M9", 98.648, 240.144], ["M9", 98.648, 243.344], ["M9", 98.648, 246.544], ["M9", 98.648, 249.744], ["M9", 98.648, 252.944],
  ["M9", 98.648, 283.152], ["M9", 98.648, 286.352], ["M9", 98.648, 289.552], ["M9", 98.648, 292.752], ["M9", 98.648, 295.952],
  ["M9", 98.648, 326.160], ["M9", 98.648, 329.360], ["M9", 98.648, 332.560], ["M9", 98.648, 335.760], ["M9", 98.648, 338.960],
  ["M9", 98.648, 369.168], ["M9", 98.648, 372.368], ["M9", 98.648, 375.568], ["M9", 98.648, 378.768], ["M9", 98.648, 381.968],
  ["M9", 98.648, 412.176], ["M9", 98.648, 415.376], ["M9", 98.648, 418.576], ["M9", 98.648, 421.776], ["M9", 98.648, 424.976],
  ["M9", 98.648, 455.184], ["M9", 98.648, 458.384], ["M9", 98.648, 461.584], ["M9", 98.648, 464.784], ["M9", 98.648, 467.984],
  ["M9", 98.648, 498.192], ["M9", 98.648, 501.392], ["M9", 98.648, 504.592], ["M9", 98.648, 507.792], ["M9", 98.648, 510.992],
  ["M9", 141.656, 25.104], ["M9", 141.656, 28.304], ["M9", 141.656, 31.504], ["M9", 141.656, 34.704], ["M9", 141.656, 37.904],
  ["M9", 147.032, 25.104], ["M9", 147.032, 28.304], ["M9", 147.032, 31.504], ["M9", 147.032, 34.704], ["M9", 147.032, 37.904],
  ["M9", 141.656, 68.112], ["M9", 141.656, 71.312], ["M9", 141.656, 74.512], ["M9", 141.656, 77.712], ["M9", 141.656, 80.912],
  ["M9", 147.032, 68.112], ["M9", 147.032, 71.312], ["M9", 147.032, 74.512], ["M9", 147.032, 77.712], ["M9", 147.032, 80.912],
  ["M9", 141.656, 111.120], ["M9", 141.656, 114.320], ["M9", 141.656, 117.520],
  ["M9", 147.032, 111.120], ["M9", 147.032, 114.320], ["M9", 147.032, 117.520],
  ["M9", 184.664, 25.104], ["M9", 184.664, 28.304], ["M9", 184.664, 31.504], ["M9", 184.664, 34.704], ["M9", 184.664, 37.904],
  ["M9", 190.040, 25.104], ["M9", 190.040, 28.304], ["M9", 190.040, 31.504], ["M9", 190.040, 34.704], ["M9", 190.040, 37.904],
  ["M9", 184.664, 68.112], ["M9", 184.664, 71.312], ["M9", 184.664, 74.512], ["M9", 184.664, 77.712], ["M9", 184.664, 80.912],
  ["M9", 190.040, 68.112], ["M9", 190.040, 71.312], ["M9", 190.040, 74.512], ["M9", 190.040, 77.712], ["M9", 190.040, 80.912],
  ["M9", 184.664, 111.120], ["M9", 184.664, 114.320], ["M9", 184.664, 117.520],
  ["M9", 190.040, 111.120], ["M9", 190.040, 114.320], ["M9", 190.040, 117.520],
  ["M9", 227.672, 25.104], ["M9", 227.672, 28.304], ["M9", 227.672, 31.504], ["M9", 227.672, 34.704], ["M9", 227.672, 37.904],
  ["M9", 233.048, 25.104], ["M9", 233.048, 28.304], ["M9", 233.048, 31.504], ["M9", 233.048, 34.704], ["M9", 233.048, 37.904],
  ["M9", 227.672, 68.112], ["M9", 227.672, 71.312], ["M9", 227.672, 74.512], ["M9", 227.672, 77.712], ["M9", 227.672, 80.912],
  ["M9", 233.048, 68.112], ["M9", 233.048, 71.312], ["M9", 233.048, 74.512], ["M9", 233.048, 77.712], ["M9", 233.048, 80.912],
  ["M9", 227.672, 111.120], ["M9", 227.672, 114.320], ["M9", 227.672, 117.520],
  ["M9", 233.048, 111.120], ["M9", 233.048, 114.320], ["M9", 233.048, 117.520],
  ["M9", 270.680, 25.104], ["M9", 270.680, 28.304], ["M9", 270.680, 31.504], ["M9", 270.680, 34.704], ["M9", 270.680, 37.904],
  ["M9", 276.056, 25.104], ["M9", 276.056, 28.304], ["M9", 276.056, 31.504], ["M9", 276.056, 34.704], ["M9", 276.056, 37.904],
  ["M9", 270.680, 68.112], ["M9", 270.680, 71.312], ["M9", 270.680, 74.512], ["M9", 270.680, 77.712], ["M9", 270.680, 80.912],
  ["M9", 276.056, 68.112], ["M9", 276.056, 71.312], ["M9", 276.056, 74.512], ["M9", 276.056, 77.712], ["M9", 276.056, 80.912],
  ["M9", 270.680, 111.120], ["M9", 270.680, 114.320], ["M9", 270.680, 117.520],
  ["M9", 276.056, 111.120], ["M9", 276.056, 114.320], ["M9", 276.056, 117.520],
  ["M9", 313.688, 25.104], ["M9", 313.688, 28.304], ["M9", 313.688, 31.504], ["M9", 313.688, 34.704], ["M9", 313.688, 37.904],
  ["M9", 319.064, 25.104], ["M9", 319.064, 28.304], ["M9", 319.064, 31.504], ["M9", 319.064, 34.704], ["M9", 319.064, 37.904],
  ["M9", 313.688, 68.112], ["M9", 313.688, 71.312], ["M9", 313.688, 74.512], ["M9", 313.688, 77.712], ["M9", 313.688, 80.912],
  ["M9", 319.064, 68.112], ["M9", 319.064, 71.312], ["M9", 319.064, 74.512], ["M9", 319.064, 77.712], ["M9", 319.064, 80.912],
  ["M9", 313.688, 111.120], ["M9", 313.688, 114.320], ["M9", 313.688, 117.520],
  ["M9", 319.064, 111.120], ["M9", 319.064, 114.320], ["M9", 319.064, 117.520],
  ["M9", 356.696, 25.104], ["M9", 356.696, 28.304], ["M9", 356.696, 31.504], ["M9", 356.696, 34.704], ["M9", 356.696, 37.904],
  ["M9", 362.072, 25.104], ["M9", 362.072, 28.304], ["M9", 362.072, 31.504], ["M9", 362.072, 34.704], ["M9", 362.072, 37.904],
  ["M9", 356.696, 68.112], ["M9", 356.696, 71.312], ["M9", 356.696, 74.512], ["M9", 356.696, 77.712], ["M9", 356.696, 80.912],
  ["M9", 362.072, 68.112], ["M9", 362.072, 71.312], ["M9", 362.072, 74.512], ["M9", 362.072, 77.712], ["M9", 362.072, 80.912],
  ["M9", 356.696, 111.120], ["M9", 356.696, 114.320], ["M9", 356.696, 117.520],
  ["M9", 362.072, 111.120], ["M9", 362.072, 114.320], ["M9", 362.072, 117.520],
  ["M9", 399.704, 25.104], ["M9", 399.704, 28.304], ["M9", 399.704, 31.504], ["M9", 399.704, 34.704], ["M9", 399.704, 37.904],
  ["M9", 405.080, 25.104], ["M9", 405.080, 28.304], ["M9", 405.080, 31.504], ["M9", 405.080, 34.704], ["M9", 405.080, 37.904],
  ["M9", 399.704, 68.112], ["M9", 399.704, 71.312], ["M9", 399.704, 74.512], ["M9", 399.704, 77.712], ["M9", 399.704, 80.912],
  ["M9", 405.080, 68.112], ["M9", 405.080, 71.312], ["M9", 405.080, 74.512], ["M9", 405.080, 77.712], ["M9", 405.080, 80.912],
  ["M9", 399.704, 111.120], ["M9", 399.704, 114.320], ["M9", 399.704, 117.520],
  ["M9", 405.080, 111.120], ["M9", 405.080, 114.320], ["M9", 405.080, 117.520],
  ["M9", 442.712, 25.104], ["M9", 442.712, 28.304], ["M9", 442.712, 31.504], ["M9", 442.712, 34.704], ["M9", 442.712, 37.904],
  ["M9", 448.088, 25.104], ["M9", 448.088, 28.304], ["M9", 448.088, 31.504], ["M9", 448.088, 34.704], ["M9", 448.088, 37.904],
  ["M9", 442.712, 68.112], ["M9", 442.712, 71.312], ["M9", 442.712, 74.512], ["M9", 442.712, 77.712], ["M9", 442.712, 80.912],
  ["M9", 448.088, 68.112], ["M9", 448.088, 71.312], ["M9", 448.088, 74.512], ["M9", 448.088, 77.712], ["M9", 448.088, 80.912],
  ["M9", 442.712, 111.120], ["M9", 442.712, 114.320], ["M9", 442.712, 117.520],
  ["M9", 448.088, 111.120], ["M9", 448.088, 114.320], ["M9", 448.088, 117.520],
]
