# gemv_slice sign-off configuration
include = "signoff/gemv_slice.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "cpc8"

[files]
synth = "build/flow/results/asap7/gemv_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/gemv_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/gemv_slice/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Power from the sustained workload
[power]
workload = "test=workload"
