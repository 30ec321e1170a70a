# Rochelle-IM top level sign-off
include = "signoff/rochelle_im.limits.toml"
design = "designs/rochelle_im.json"
patience = 3

# Partition views; an early run can point them at the abstract of the placed partition with -D
[vars]
channel_slow = "build/rochelle_channel/rochelle_channel_slow.lib"
channel_typical = "build/rochelle_channel/rochelle_channel_typical.lib"
channel_fast = "build/rochelle_channel/rochelle_channel_fast.lib"

[files]
synth = "build/rochelle_im/synth.v"
odb = "build/rochelle_im/final.odb"
gds = "build/rochelle_im/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rochelle_im.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rochelle_im.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rochelle_im.sdc"]

# Hardened partition, four copies. The layout is made with the abstract
# less its M6 obstructions, and carries the partition's own M6 wiring as
# obstructions of the top over each copy (flow/top_abstract.py).
[[macro]]
name = "rochelle_channel"
lef = "build/rochelle_channel/rochelle_channel_routed_top.lef"
gds = "build/rochelle_channel/final.gds"
lib = { slow = "$channel_slow", typical = "$channel_typical", fast = "$channel_fast" }

# Macros inside the partition, with the project's own two-port models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Power of each partition copy for static IR drop, from flow/power_budget.py
[power.macro_mw]
rochelle_channel = 46.6

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops are swapped in after floorplan and the chains are stitched by placement after global placement, so the scan ports are wired only in the layout."

# Asynchronous and quasi-static inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous to clk and enters the reset synchronizer, which synchronizes both its edges."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift, test_mode bypasses the reset synchronizer and the tester drives rst_n in step with the shift clock, so the SDC times it as a synchronous input."

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "mbist_en comes from the chip's test controller, asynchronous to clk, and enters a two-stage synchronizer."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "The chip's test controller sets test_mode and scan_en before a test and holds them for its whole length. Each mode holds them by case analysis."

# Budgets of the test and status ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = ["mbist_done"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["mbist_fail*", "status_error*"]
output_ns = [0.0, 0.200]

# Stream and feedthrough budgets also in shift
[[timing.port]]
name = ["doppler_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["doppler_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["range*", "cube*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
