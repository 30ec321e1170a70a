# Channel partition sign-off
include = "signoff/rochelle_channel.limits.toml"
design = "designs/rochelle_channel.json"

[files]
synth = "build/rochelle_channel/synth.v"
odb = "build/rochelle_channel/final.odb"
gds = "build/rochelle_channel/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rochelle_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rochelle_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rochelle_channel.sdc"]

# Macros, with the project's own two-port models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops are swapped in after floorplan and the chains are stitched by placement after global placement, so the scan ports are wired only in the layout."

# Test controls
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no reset synchronizer to bypass, so nothing inside reads test_mode. The port stays because the interface gives the partition the same test controls as the top."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "The chip's test controller sets test_mode and scan_en before a test and holds them for its whole length. Each mode holds them by case analysis."

# Port budgets from the built top (constraints/rochelle_channel.sdc)
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]
output_ns = [-0.010, 0.620]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["mbist_req", "mbist_select*", "mbist_write", "mbist_read", "mbist_addr*", "mbist_checker", "mbist_wcode*", "mbist_mask*", "mbist_ecode*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["mbist_ready"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["mbist_fail*", "status_error"]
modes = ["func", "mbist", "shift"]
output_ns = [-0.060, 0.490]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.350]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.300]

# Drive and load at every port: a repeater of the top within about 15 um
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
