# the 1.1 GHz grade, with its gpu_clk period of 909 ps

# modes
[[mode]]
name = "func"
sdc = ["constraints/dione_rop.func.sdc"]
vars = { GPU_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/dione_rop.shift.sdc"]
vars = { GPU_PERIOD_PS = "909" }

[[goal]]
figure = "period_gpu_clk_ns"
max = 0.909
