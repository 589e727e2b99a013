# views of the slow and fast corners in one session, for the stages that repair hold
proc open_checkpoint_corners {name {corners {slow fast}}} {
  global tech_lef cell_lef sram_lef corner_libs abstract_views build_dir
  define_corners {*}$corners
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach {lef libs} $abstract_views { read_lef $lef }
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach {lef libs} $abstract_views { read_liberty -corner $corner [dict get $libs $corner] }
  }
  read_db $build_dir/$name.odb
}

# The flow leaves scan_en free, so that the shift paths into the scan flops get hold repair. test_mode
# stays at 0, since it only selects the reset bypass and the clock gates' test enables.
# Setup from scan_en is timed in the shift mode, at its 40 ns period, where scan_en is free too.
proc read_flow_constraints {} {
  global top
  read_constraints sdc/$top.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# the port budgets count from the registers' mean clock arrival, so they are read again once the
# tree is built
proc read_flow_constraints_propagated {} {
  set_propagated_clock [all_clocks]
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# The constraints take aclk's divider offset for one corner role (SIGNOFF_ROLE, slow when unset), and a
# session with both corners loaded applies it to both, so the fast corner would see 0.30/0.45 ns in
# place of its own 0.12/0.20 ns and miss aclk-to-clk hold by about 0.18 ns. Hold is repaired once with
# each role's offset, and the slow role's constraints are read again at the end.
proc repair_hold_by_role {margin} {
  foreach role {slow fast} {
    set ::env(SIGNOFF_ROLE) $role
    read_flow_constraints_propagated
    repair_timing -hold -hold_margin $margin
  }
  unset ::env(SIGNOFF_ROLE)
  read_flow_constraints_propagated
}

# Another mode's constraints on top of the functional ones. Its SDC defines the clocks again, which
# keeps each clock's source latency, so aclk's offset by the divider is taken off first (run top-13:
# read on top of func, hold in shift read +0.020 ns where alone it reads -0.279 ns). The SDC is read
# twice, since its port budgets find the registers' mean arrival only on propagated clocks. Nothing
# else of func's is taken back, so a stage reads such a mode last.
proc read_mode_constraints {mode} {
  global top
  unset_clock_latency -source [all_clocks]
  foreach pass {1 2} {
    read_constraints sdc/$top.$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

# clock arrival at a pin, latest of rise and fall
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the rising edge's latest arrival at one corner, since get_property gives the latest over all corners
proc clock_arrival_at {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clock arrival at $pin in corner $corner: $text"
  }
  return $arrival
}

# The kit's extraction rules are nominal. Sign-off takes their capacitance 1.12 times at the slow
# corner and 0.88 times at the fast one, so repair reads the same figures from a file for each corner.
set corner_cap_factors {slow 1.12 fast 0.88}

proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

# nominal file, then one for each corner
proc extract_corners {spef} {
  global corner_cap_factors
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  # each adjustment scales the extracted values, not the last adjustment
  dict for {corner factor} $corner_cap_factors {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef [corner_spef $spef $corner]
  }
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} { read_spef -corner $corner [corner_spef $spef $corner] }
}

# slew, capacitance and fanout, with repeaters on the nets longer than the level's wire length where
# it sets one
proc repair_nets {} {
  global slew_margin cap_margin repair_wire_length
  set options [list -slew_margin $slew_margin -cap_margin $cap_margin]
  if {[info exists repair_wire_length]} { lappend options -max_wire_length $repair_wire_length }
  repair_design {*}$options
}
