include = ["signoff/prx_top.limits.toml", "signoff/prx_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/prx_top/1_synth.v"
odb = "build/prx_top/6_final.odb"
gds = "build/prx_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "prx_slice"
lef = "build/prx_slice/prx_slice.lef"
gds = "build/prx_slice/6_final.gds"
lib = { slow = "build/prx_slice/prx_slice_SS.lib", typical = "build/prx_slice/prx_slice_TT.lib", fast = "build/prx_slice/prx_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/prx_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prx_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_top.shift.sdc"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer runs on test_clk and still releases rst_n through its two flops"

# PORT BUDGETS OUTSIDE THEIR MODES
# Functional ports in shift keep the budgets that the SDC gives them in the
# other modes, and scan ports outside shift get 50 ps, so every port path
# is timed in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name = ["dec*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["req_*", "cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[62]", "cmd_data[63]"]
reason = "a command's column is 2,304 times the codeword index, so its low eight bits are always 0, and cmd_data bits 63 and 62 are reserved"

[[allow]]
what = "constant_output"
names = ["host_tkeep[0]", "host_tkeep[1]", "host_tkeep[2]", "host_tkeep[3]", "host_tkeep[4]", "host_tkeep[5]", "host_tkeep[6]", "host_tkeep[7]"]
reason = "the low eight bytes of every host beat are valid, the last beat of a sector and a record included, so host_tkeep bits 7 to 0 are always 1"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# OUTLINE
# Fixed at RTL freeze: the slice row, the keep-out and the east strip set
# the width, and the north strip around the merge macros the height.
[[goal]]
figure = "die_width_um"
min = 602.20
max = 602.21

[[goal]]
figure = "die_height_um"
min = 255.68
max = 255.70
