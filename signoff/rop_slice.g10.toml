# the 1.0 GHz grade
design = "designs/rop_slice.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]

# reset: the top's port budget plus the wire along the leg
[[timing.port]]
name = "gpu_rst_n"
input_ns = [0.0, 0.8]
