# the 1.1 GHz grade, with its gpu_clk period of 909 ps
design = "designs/rop_slice-g11.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]
vars = { GPU_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]
vars = { GPU_PERIOD_PS = "909" }

# reset: the slice keeps 200 ps of the period, as in the 1.0 GHz grade
[[timing.port]]
name = "gpu_rst_n"
input_ns = [0.0, 0.709]

[[goal]]
figure = "period_gpu_clk_ns"
max = 0.909
