# the 1.0 GHz grade

# modes
[[mode]]
name = "func"
sdc = ["constraints/dione_rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dione_rop.shift.sdc"]
