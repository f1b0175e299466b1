[[macro]]
name = "fakeram7_256x32"
model = ["tb/model/bank_probe_pkg.sv", "tb/model/fakeram7_256x32.sv"]

# slice link: 550 ps of each cycle lie outside the slice, on the leg
[[timing.port]]
name = "dn_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "up_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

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
