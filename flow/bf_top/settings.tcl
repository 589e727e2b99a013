set top bf_top
set partition bf_part
set partition_dir $::env(BUILD_DIR)/../$partition
set abstract_views [list $partition_dir/$partition.lef [dict create \
  slow $partition_dir/${partition}_slow.lib typical $partition_dir/${partition}_typical.lib fast $partition_dir/${partition}_fast.lib]]

# synthesis
set synth_period_ns 8.333
set synth_blackboxes [list $partition]
set synth_keep_modules {}
# Each pixel bank's BIST collar keeps its own registers. Merged, one bank's expected-data register fed
# the compares of all four banks across 2.7 mm, and routed setup missed by 2.2 ns there (run top-12).
# Each pixel bank's adder keeps its own copy of the first-angle select (run top-16), which flat
# synthesis would merge into one register again.
set synth_keep_registers {*u_collar* *pin_data*first* *head_first*}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# floorplan
# the supply ring runs in this margin all round the core
set ring_margin 20.16
# The spine takes this share of the raw Metal2 and Metal4 tracks for its busiest cut. The 400 um spine
# routed at 0.32 with its logic at 27%, and a 320 um one overflowed at 0.39.
set spine_vertical_layers {Metal2 Metal4}
set spine_track_share 0.36
# placed logic area over the area after synthesis, as measured at the placement of run release-1.1
# (spares at 2%); 1.36 gave 22 strip rows, which that placement filled to 55.6%
set top_placement_growth 1.386
set top_utilization 0.52
set top_utilization_tolerance 0.03
# the specification's largest outline of the top
set die_area_max 7250000.0
set io_strip_rows_min 8
set pixel_halo 10.0
set pixel_gap 20.0
set row_gap_min 40.0
# The grid draws no TopMetal2 strap within about 7 um of its ring, and the partitions' fill stripes need
# one up to their top edge, so the core ends at least this far above the north partitions (run top-13).
set tm2_ring_clearance 4.0

# macros and pins
set partition_orientations {u_part0 R0 u_part1 MY u_part2 R0 u_part3 MY}
# keep-out between the spine's rows and the partitions and pixel banks either side
set spine_halo 4.0
set bank_pattern {pixel_sram[^0-9a-zA-Z.]*([0-9]+)}
set pixel_orientation R0
set row_adder_patterns {row0 {*u_sum_tree*row0*} row1 {*u_sum_tree*row1*}}
set final_adder_patterns {sum_i* sum_q* sum_valid*}
set partial_sum_pins ps_*
set adder_density 0.5
set pin_file flow/bf_top.pins
set pin_edge south
set pin_layer Metal2
set pin_size {0.20 0.80}
set pin_pitch 1.00
set foot_sections {{samples low} {core clock} {samples high}}
set pin_spine_gap 10.0
# the clock ports, which get their tree and no port buffer
set clock_ports {clk aclk}

# power grid
set grid_metal1_width 0.44
# 12 straps of each rail fit the spine at this pitch, 41% of its width each. The offset puts the
# pattern in the middle of the spine, clear of the 4.7 um that the grid keeps from the partitions.
set grid_tm1_width 9.8
set grid_tm1_pitch 23.0
set grid_tm1_offset 14.0
set grid_rail_via_columns 2
set grid_tm2_width 10.0
set grid_tm2_pitch 30.0
# a strap's lower edge over the partition, and where the grid puts a strap of offset 0 (measured: an
# offset of 5 um gave lower edges at 7.68 + 15k um with the core at 22.68 um)
set grid_tm2_stripe_lead 10.26
set grid_tm2_offset_origin -20.0
set grid_ring_width 8.0
# TopMetal2 sides, then TopMetal1 sides. The kit's rule TM2.bR asks 5 um between TopMetal2 lines wider
# than 5 um that run side by side for over 50 um, as the ring's north and south sides do.
set grid_ring_spacing {5.0 2.0}
set grid_ring_offset 1.0
set grid_bank_tm1_width 2.8
set grid_bank_tm1_pitch 11.24
set grid_bank_tm1_offset 0.045
set grid_bank_via_rows 4
set tap_sixths {1 3 5}
set tap_length 10.0

# placement
# cell area at the final layout over that at spare placement, which left the spares at 2% of the one
# and under 2% of the other (run top-16: 1.59%)
set spare_area_growth 1.26
set place_routability 0
# Global placement comes before spares, port buffers and repair, which add about 6 points in both
# regions. At 0.52 it filled the I/O strip to 50% and the spine to 45%, and the strip ended at 56%;
# a target just above the average spreads the logic evenly (run release-1.2: 52% and 53%).
set place_density 0.475
set max_displacement {400 100}

# repair
# placement estimates read routed nets short, so placement and the clock tree stage repair towards a
# margin, and global route repairs again on its own parasitics
set setup_margin_placed 0.5
set setup_margin_routed 0.2
set hold_margin_routed 0.03
set slew_margin 20
set cap_margin 20
# The spine's and strip's nets run for millimetres. They get repeaters every 1,000 um from placement
# on, a little under the 1,480 um that repair finds best for delay, so that a detour in routing still
# meets the slew and capacitance limits. Repair leaves out the weakest buffer, whose chains on those
# nets reached 1.3 ns of slew once routed.
set repair_wire_length 1000
lappend dont_use_cells sg13g2_buf_1

# timing
set report_paths 10
