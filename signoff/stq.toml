# Store queue sign-off configuration, following the implementation
include = "signoff/stq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/5_place.odb"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/stq_func.sdc", "flow/sdc/stq_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stq_shift.sdc", "flow/sdc/stq_scan.sdc"]

# Register-file macro of the kit, with our own model
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# Power from the sustained workload
[power]
workload = "test=workload"

# Scan that the flow stitches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches 16 chains by location after global placement"
