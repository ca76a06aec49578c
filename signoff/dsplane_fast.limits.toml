# dsplane_fast: the specification's limits for the 1.60 GHz speed grade. The
# function, outline, pins and every other limit are those of dsplane; only the
# core clock is faster, and what the requirements state as a share of the core
# period moves with it.

kind = "block"
kit = "asap7"

# The same design as dsplane: twice the planned 78,000 instances.
cells = 156000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The requirements' macro powers are for 1.40 GHz. The macros' power is taken as
# switching power, so it rises with the clock by 1.60 / 1.40, rounded up.
[power.macro_mw]
fakeregfile_128x64 = 2.29
fakeram7_256x34 = 1.72
fakeram_256x128 = 3.43

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 0.625

# Core clock, 1.60 GHz at SS 0.63 V 100 C, with the requirements' uncertainties
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

# Register port clock, 250 MHz, asynchronous to clk, as in dsplane
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# West ports abut the L2 slice, which keeps its 40% of the core period (250 ps)
[[timing.port]]
name = ["pk_*", "pl_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 4.0

# Register port: the partition's control hub is far away
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10.0

# Every other port in func, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained tile rate per direction in cycles, as in dsplane, measured by the
# bench's streaming workload with every tile missing the metadata cache
[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "split_tile_lane_cycles"
value = "bench_split_tile_cycles * bench_lanes"
max = 64.0

[[goal]]
figure = "merge_tile_lane_cycles"
value = "bench_merge_tile_cycles * bench_lanes"
max = 64.0

[[goal]]
figure = "mixed_tile_lane_cycles"
value = "bench_mixed_tile_cycles * bench_lanes"
max = 128.0

# Split latency on a metadata hit without contention, in cycles: the sampler's
# return queue is sized in cycles
[[goal]]
figure = "bench_split_latency_cycles"
max = 10.0

# The outline of dsplane, so that the grade takes the same place in the partition
[[goal]]
figure = "die_area_um2"
max = 33313.0
