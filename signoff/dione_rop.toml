include = "signoff/dione_rop.limits.toml"
design = "designs/dione_rop.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]

# the slice, a hardened partition
[[macro]]
name = "rop_slice"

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
