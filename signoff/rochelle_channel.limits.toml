# Rochelle-IM channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Power of each active macro, for static IR drop
[power.macro_mw]
fakeregfile_128x64 = 1.6
fakeregfile_64x64 = 0.8

[[goal]]
figure = "bench_bins_per_cycle"
min = 2.0

# Outline at 50% utilization: 9,170 um2 of cells, taps and macros after
# routing (44.5% of the 136.08 x 155.52 um outline's core) over a 50% core
[[goal]]
figure = "die_area_um2"
max = 19000
