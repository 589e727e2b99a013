source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] $level clocks.tcl]

open_checkpoint_corners 7_placed
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} { lassign [[$iterm getInst] getLocation] ix iy }
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && \
    [$inst findITerm Q] ne "NULL"}]
}

# Branches: pins that leave the tree and get a buffer of their own, tapped from the tree where the
# arrival is their lead ahead of the registers around them
set branch_list {}
foreach {name pins lead} [clock_branch_pins $block] {
  set iterms {}
  set root ""
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "branch $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net" }
    if {$root ne "" && $root ne $net} { error "branch $name: pins on [$root getName] and [$net getName]" }
    set root $net
    $iterm disconnect
    lappend iterms $iterm
  }
  lappend branch_list [list $name $iterms $lead [$root getName]]
}

# register tree: sinks clustered in eights because of the cells' fanout limit of 8
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none
read_flow_constraints_propagated
estimate_parasitics -placement

# a gated tree with few sinks can end in a leaf spread over the band, whose slew breaks the limit
repair_clock_nets -max_wire_length $clock_wire_length

# tree nets that a branch may tap: the root and the nets that the tree's buffers drive, not those
# behind a clock gate
proc tree_taps {root_name} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
    if {$driver eq ""} continue
    lappend taps [list $net $driver]
  }
  return $taps
}

set radius [ord::microns_to_dbu $clock_branch_radius]
set buffer_master [$db findMaster $clock_branch_buffer]
set branch_report {}
foreach branch $branch_list {
  lassign $branch name iterms lead root_name
  lassign [centre $iterms] cx cy

  # registers of the same clock around the branch's pins, further out where there are none
  set arrivals {}
  for {set reach $radius} {![llength $arrivals] && $reach < 8 * $radius} {set reach [expr {2 * $reach}]} {
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) > $reach} continue
      set pin "[$inst getName]/CLK"
      if {$root_name ni [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]} continue
      lappend arrivals [clock_arrival $pin]
    }
  }
  if {![llength $arrivals]} { error "branch $name: no register of $root_name near its pins" }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set buffer [odb::dbInst_create $block $buffer_master clock_branch_buffer_$name]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clock_branch_$name]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  foreach iterm $iterms { $iterm connect $branch_net }

  # the tap nearest in arrival, looked for further out until one is within the tolerance; each pass
  # corrects the branch's own delay by the last pass's measurement
  set branch_delay $clock_branch_delay
  foreach pass {1 2 3} {
    set target [expr {$register_arrival - $lead - $branch_delay}]
    set best {}
    foreach reach [list $radius [expr {2 * $radius}] [expr {4 * $radius}] 1e12] {
      foreach tap [tree_taps $root_name] {
        lassign $tap net driver
        if {[$net getName] eq [$branch_net getName]} continue
        if {[string match */* $driver]} {
          set inst [$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
          if {[string match clock_branch_* [$inst getName]]} continue
          lassign [$inst getLocation] x y
          if {abs($x - $cx) + abs($y - $cy) > $reach} continue
          set arrival [clock_arrival $driver]
        } else {
          set arrival 0.0
        }
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival] }
      }
      if {$best ne "" && [lindex $best 0] < $clock_branch_tolerance} break
    }
    lassign $best error tap_net tap_arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tap_net
    estimate_parasitics -placement
    set branch_delay [expr {[clock_arrival "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"] - $tap_arrival}]
  }
  lappend branch_report [list $name [$tap_net getName] $register_arrival [expr {$register_arrival - $lead}] [llength $arrivals]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each clock listed is delayed at its port by buffers until its registers' mean arrival, source latency
# included, meets that of the reference clock's registers.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set pin "[$inst getName]/CLK"
    if {$clock ni [lmap found [get_property [get_pins $pin] clocks] { get_name $found }]} continue
    lappend arrivals [clock_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set balance_report {}
foreach {clock reference} $clock_balance {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] - px py
  set start [mean_register_arrival $clock]
  set goal [mean_register_arrival $reference]
  set count 0
  while {[mean_register_arrival $clock] < $goal - $clock_balance_tolerance && $count < $clock_balance_limit} {
    set root [$port getNet]
    set delayed [odb::dbNet_create $block ${clock}_balance_$count]
    $delayed setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] ${clock}_balance_buffer_$count]
    $buffer setLocation $px [expr {$py + [ord::microns_to_dbu 20.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $delayed
    incr count
    estimate_parasitics -placement
  }
  lappend balance_report [list $clock $reference $start $goal [mean_register_arrival $clock] $count]
}
if {[llength $balance_report]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

begin_report clock_tree
foreach entry $balance_report {
  note [format "%s delayed by %d buffers at its port: register mean %.3f ns, now %.3f against %.3f of %s" \
    [lindex $entry 0] [lindex $entry 5] [lindex $entry 2] [lindex $entry 4] [lindex $entry 3] [lindex $entry 1]]
}
foreach entry $branch_report {
  lassign $entry name tap register_arrival target registers
  set pins {}
  foreach pin [get_pins -of_objects [get_nets clock_branch_$name]] {
    if {[get_property $pin direction] eq "input"} { lappend pins [format "%.3f" [clock_arrival $pin]] }
  }
  note [format "branch %s tapped at %s: pins %s ns, %d registers within %.0f um at %.3f ns mean (target %.3f)" \
    $name $tap $pins $registers $clock_branch_radius $register_arrival $target]
}
report {report_clock_latency -include_internal_latency}

# setup, then hold on every path, the shift paths into the scan flops among them; the port budgets
# are read again first, since the branches and balancing moved the registers' mean arrival
read_flow_constraints_propagated
repair_nets
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin_placed
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

begin_report cts_timing
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}
foreach corner {slow fast} {
  report [list report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end]
}
report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report {check_placement -verbose}
report {report_design_area}

# Hold again under the constraints of each mode listed, whose clocks reach their pins without the
# functional offsets. Those constraints stay loaded only to the end of this stage.
foreach mode $hold_modes {
  read_constraints sdc/$top.$mode.sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect
  estimate_parasitics -placement
  begin_report cts_hold_$mode
  report {report_worst_slack -min -digits 3}
}

save_checkpoint 8_cts
