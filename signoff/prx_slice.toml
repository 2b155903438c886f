include = "signoff/prx_slice.limits.toml"
design = "designs/prx_slice.json"

[files]
synth = "build/prx_slice/1_synth.v"
odb = "build/prx_slice/6_final.odb"
gds = "build/prx_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The slice is tested where it stands, in the top's bench, which also needs
# the merge's macros.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prx_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prx_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_slice.shift.sdc"]

# PORT BUDGETS
# Derived in the plan, section "Slice port budgets".
[[timing.port]]
name = ["dec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["rst_n", "iss_*", "rel_*", "sec_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports outside shift, and functional ports in shift, keep the budgets
# that the SDC gives them in the other modes, so every port path is timed in
# every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["rst_n", "iss_*", "rel_*", "sec_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

