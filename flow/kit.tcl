set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef

# liberty by corner role
set corner_libs [dict create \
  slow    [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typical [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast    [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set corner_names [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]

# cells kept out of mapping and repair
# the clock gates and the flops without a scan twin are instantiated by hand or not at all
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005

# routing tracks on the cell grid
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.00 4.00 2.00 4.00}
}

set signal_layers Metal1-Metal5

# Wire parasitics for the estimates before extraction, in kohm and pF per um. The kit's LEF gives
# about half the capacitance that OpenRCX extracts, so routed setup came out 2 ns below the placed
# estimate. These are the correlated values that OpenROAD-flow-scripts keeps for this kit.
set layer_rc {
  Metal1 {8.54576e-03 1e-10}
  Metal2 {2.53519e-03 1.69121e-04}
  Metal3 {1.54329e-03 1.82832e-04}
  Metal4 {6.31424e-04 1.66454e-04}
  Metal5 {6.84051e-04 8.57431e-05}
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set wire_rc_signal {2.07259e-03 1.73072e-04}
set wire_rc_clock {2.48603e-03 1.44812e-04}
set power_nets {VDD VSS}

# scan twins of the flops that synthesis maps to
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# the reset synchronizers' flops stay off the chains, so that shift cannot assert a reset
set scan_excluded {*u_sync_stage1* *u_sync_stage2*}
