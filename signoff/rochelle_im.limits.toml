# Rochelle-IM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: functional and MBIST at speed, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Doppler engine cube read bus, fed through the spine
[[timing.port]]
name = ["doppler_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["doppler_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.445]

# Range FFT input streams, south edge
[[timing.port]]
name = ["range*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

# Radar cube output streams, north edge
[[timing.port]]
name = ["cube*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_bins_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_mbist_cycles"
max = 10000

# Die outline: four partitions at 50% utilization (19,000 um2 each at most),
# the 11.7 um spine, the 6.9 um gap between stacked copies and the edge bands
[[goal]]
figure = "die_area_um2"
max = 92000
