kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 17,000 cells
cells = 34000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at the workload's own,
# shared out as 0.64% in a partition and 0.96% in the top
ir_drop_pct = 0.64

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at one lane with the logic band at 53%, 1,600.32 x 820.26 um, and four rows more
[[goal]]
figure = "die_area_um2"
max = 1335000

# beamforming power: the compute phase of the workload
[power]
from_ns = "beamform_start_ns"
to_ns = "beamform_end_ns"
