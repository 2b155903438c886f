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

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["dec_tag[14]", "dec_tag[15]"]
reason = "the tag's slice field routes the codeword at the top and is the same for every codeword that reaches one slice"

[[allow]]
what = "unread_input"
names = ["iss_data[54]", "iss_data[55]", "iss_data[56]", "iss_data[57]", "iss_data[58]", "iss_data[59]", "iss_data[60]", "iss_data[61]", "iss_data[62]", "iss_data[63]"]
reason = "iss_data bits 63 to 54 are reserved in both message formats of the issue port"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# OUTLINE
# Fixed at RTL freeze: 53% utilization of the synthesized cells with scan
# and the eight banks, at an aspect of 1.005.
[[goal]]
figure = "die_width_um"
min = 132.19
max = 132.20

[[goal]]
figure = "die_height_um"
min = 131.48
max = 131.50
