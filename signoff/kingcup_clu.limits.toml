# Kingcup-CLU: the specification's limits for the block (one flat level)
kind = "block"
kit = "asap7"
cells = 100000                     # planned size about 50,000; synthesis settings move it by half

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# Functional clock, 1.122 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Hit link from the aligner across the die
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"

# Assignment and cluster outputs to the adjacent sorter
[[timing.port]]
name = "asg_*"
modes = ["func"]
output_ns = [0.0, 0.360]
load_ff = 4

[[timing.port]]
name = "clu_*"
modes = ["func"]
output_ns = [0.0, 0.360]
load_ff = 4

# Power and static drop at the slow corner, where the specification sets its targets, with the SRAM power
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x128 = 4.0

# Latency of exactly 28 cycles and one hit every 4 cycles, from the sustained workload
[[goal]]
figure = "bench_latency_min_cycles"
min = 28

[[goal]]
figure = "bench_latency_max_cycles"
max = 28

[[goal]]
figure = "bench_hit_interval_cycles"
max = 4.0

# Outline fixed at RTL freeze: 54% starting utilization, core 221.40 x 110.70 um, die 225.72 x 115.02 um
[[goal]]
figure = "die_area_um2"
max = 25962.4
