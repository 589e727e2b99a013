include = "signoff/bf_top.limits.toml"
design = "designs/bf_top.json"
related_clocks = [["clk", "aclk"]]

# the partition's views: the hand-off set from its routed layout, or another set by -D
[vars]
partition_views = "build/bf_part"

[files]
synth = "build/bf_top/1_synth.v"
odb = "build/bf_top/final.odb"
gds = "build/bf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "bf_part"
lef = "$partition_views/bf_part.lef"
gds = "build/bf_part/final.gds"
lib = { slow = "$partition_views/bf_part_slow.lib", typical = "$partition_views/bf_part_typical.lib", fast = "$partition_views/bf_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/bf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bf_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bf_top.bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# test pins, clocks and resets: half a period outside the block
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]
driver = "sg13g2_buf_2"
load_ff = 20

# scan shift at 25 MHz: every port at least as tight as its functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20
