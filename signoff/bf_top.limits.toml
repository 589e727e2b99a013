kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 13,000 cells at the top
cells = 26000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at the workload's own,
# shared out as 0.64% in a partition and 0.96% in the top
ir_drop_pct = 0.96

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample stream from the acquisition front end, adjacent
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# tile stream to the readout block, adjacent
[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite fabric and interrupt, far
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 50

# one angle at one lane: 2,048 load cycles, 2,048 pixels at 8 cycles, 26 cycles of latency
[[goal]]
figure = "bench_angle_cycles"
max = 18458

# outline at one lane with partitions at 53% and top logic at 52%, about 7.09 mm2, and 2% for
# one step of the partition rows' pitch
[[goal]]
figure = "die_area_um2"
max = 7250000

# beamforming power: the compute phase of the workload
[power]
from_ns = "beamform_start_ns"
to_ns = "beamform_end_ns"
