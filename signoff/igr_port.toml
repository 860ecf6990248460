# Port partition sign-off
include = "signoff/igr_port.limits.toml"
design = "designs/igr_port.json"
patience = 4

[files]
synth = "build/igr_port/1_synth.v"
odb = "build/igr_port/6_final.odb"
gds = "build/igr_port/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/igr_port.func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/igr_port.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/igr_port.shift.sdc"]

# Scan flops are swapped in before placement and stitched after it
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"
