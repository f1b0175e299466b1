include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]
