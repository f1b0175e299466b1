include = "signoff/dione_rop.limits.toml"
design = "designs/dione_rop.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]
