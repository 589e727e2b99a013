include = "signoff/bf_top.limits.toml"
design = "designs/bf_top.json"
related_clocks = [["clk", "aclk"]]
# the top's die is five times the partition's, and its DRC decks take about that much longer
patience = 5

# the partition's views: the hand-off set from its routed layout, or another set by -D
[vars]
partition_views = "build/bf_part"
# the database that is judged: final, or an earlier stage while working
stage = "final"

# The kit's extra rule decks, which a release run leaves out above 10,000 cells, took 12 to 15 GB each
# while the partitions were not yet signed off and stood whole in the top's layout (run top-3). With the
# partitions as black boxes each takes 2.3 GB at most, and none counts a marker (run decks-1).
[decks]
extra_rules = true

[files]
synth = "build/bf_top/1_synth.v"
odb = "build/bf_top/$stage.odb"
gds = "build/bf_top/final.gds"

# Every corner reads the kit's own Liberty (cell library revision 0.1.4), on which the flow repairs
# and the views are written. Without these entries sign-off reads the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "bf_part"
lef = "$partition_views/bf_part.lef"
gds = "build/bf_part/final.gds"
lib = { slow = "$partition_views/bf_part_slow.lib", typical = "$partition_views/bf_part_typical.lib", fast = "$partition_views/bf_part_fast.lib" }

# The design's own bench never reaches inside the design, so the check of each partition's compute
# clock gate, bound to the gate cell, runs in a second bench: the same bench and runs with the check
# added. It counts for mutants and coverage while working, and not at a release.
[[extra_bench]]
top = "bf_tb"
files = ["tb/bf_axi_bfm.sv", "tb/bf_sample_source.sv", "tb/bf_pixel_sink.sv", "tb/bf_tb.sv",
        "tb/bf_compute_gate_check.sv"]
plusargs = ["+test=workload", "+test=angles16", "+test=backpressure", "+test=axi", "+test=bist_mode",
           "+test=bist_reg", "+test=bist_fault +sram_fault=u_part2 +sram_fault_low=u_part1",
           "+test=reset_core", "+test=reset_axi", "+test=reset_min,reset_bist,reset_events +seed=1",
           "+test=window_overflow", "+test=tiles2"]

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

# register map and AXI4-Lite subset, as the interface specification gives them
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]",
         "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR only, and no register has a bit at these read-data positions"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot", "s_axi_wstrb", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
         "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]"]
reason = "protection and strobes are ignored, and no writable register has a bit above 15"

# the asynchronous resets enter their synchronizers; shift holds both released
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync_stage1"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous and is released through bf_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.u_sync_stage1"]
modes = ["func", "bist"]
reason = "aresetn is asynchronous and is released through bf_reset_sync on aclk"
