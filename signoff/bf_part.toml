include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

[files]
synth = "build/bf_part/1_synth.v"
odb = "build/bf_part/final.odb"
gds = "build/bf_part/final.gds"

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

# The design's own bench never reaches inside the design, so the check of each partition's compute
# clock gate, bound to the gate cell, runs in a second bench: the same bench and runs with the check
# added. It counts for mutants and coverage while working, and not at a release.
[[extra_bench]]
top = "bf_tb"
files = ["rtl/bf_axil_regs.sv", "rtl/bf_ctrl.sv", "rtl/bf_sample_in.sv", "rtl/bf_sequencer.sv",
        "rtl/bf_sum_tree.sv", "rtl/bf_compound.sv", "rtl/bf_pixel_out.sv", "rtl/bf_mbist_ctrl.sv",
        "rtl/bf_top.sv", "tb/bf_axi_bfm.sv", "tb/bf_sample_source.sv", "tb/bf_pixel_sink.sv",
        "tb/bf_tb.sv", "tb/bf_compute_gate_check.sv"]
plusargs = ["+test=workload", "+test=angles16", "+test=backpressure", "+test=axi", "+test=bist_mode",
           "+test=bist_reg", "+test=bist_fault +sram_fault=u_part2 +sram_fault_low=u_part1",
           "+test=reset_core", "+test=reset_axi", "+test=reset_min,reset_bist,reset_events +seed=1",
           "+test=window_overflow", "+test=tiles2"]

[[mode]]
name = "func"
sdc = ["sdc/bf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bf_part.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bf_part.bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# partition pins are registered on both sides, and the route across the top
# takes 60% of the period
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_2"
load_ff = 10
