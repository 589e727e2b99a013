source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] crossing.tcl]
source [file join [file dirname [info script]] $level clocks.tcl]

open_checkpoint_corners 7_placed
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# The spare flops are kept from repair, but their clock pins must move to the tree as sinks. They are
# let go for this stage and kept again before it is saved.
set spare_flops [lmap inst [$block getInsts] { expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $spare_flops { $inst setDoNotTouch 0 }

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

# the partitions' clock pins leave the tree too, for a root of their own once the tree is built
set partition_list {}
if {[llength [info procs partition_clock_pins]]} {
  foreach entry [partition_clock_pins $block] {
    [lindex $entry 1] disconnect
    lappend partition_list $entry
  }
}

# A level with partitions may split a clock's registers at the partitions' south edge into a north
# and a south tree, each from a root buffer at the port, since one tree over the top's spine and I/O
# strip put its branch points for the strip's east end in the spine, 2 mm from their registers (run
# top-13: 0.8 ns late).
set split_roots {}
set split_sinks {}
if {[info exists clock_split]} {
  set clock $clock_split
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] - px py
  set boundary {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { lappend boundary [[$inst getBBox] yMin] }
  }
  set boundary [tcl::mathfunc::min {*}$boundary]
  set sinks [dict create north {} south {}]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sinks [expr {$y < $boundary ? "south" : "north"}] $iterm
  }
  foreach side {north south} {
    set net [odb::dbNet_create $block ${clock}_$side]
    $net setSigType CLOCK
    foreach iterm [dict get $sinks $side] {
      $iterm disconnect
      $iterm connect $net
    }
    set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root_${clock}_$side]
    $root setLocation $px [expr {$py + [ord::microns_to_dbu 10.0]}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    dict set split_roots $side $root
    dict set split_sinks $side [llength [dict get $sinks $side]]
  }
  global_connect
  detailed_placement
  set tree_nets [list ${clock}_north ${clock}_south]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports && [$bterm getName] ne $clock} { lappend tree_nets [[$bterm getNet] getName] }
  }
  set tree_options [list -clk_nets $tree_nets]
} else {
  set tree_options {}
}

# register tree: sinks clustered in eights because of the cells' fanout limit of 8
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none {*}$tree_options
read_flow_constraints_propagated
estimate_parasitics -placement

# a gated tree with few sinks can end in a leaf spread over the band, whose slew breaks the limit
repair_clock_nets -max_wire_length $clock_wire_length

# the earlier of the split trees is delayed at its root until the registers' mean arrivals meet
proc side_mean {side} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root $net
    while {1} {
      set driver ""
      foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      if {[string match clock_root_*_$side [$driver getName]]} { lappend arrivals [clock_arrival "[$inst getName]/CLK"]; break }
      set root [[$driver findITerm A] getNet]
      if {$root eq "NULL"} break
    }
  }
  return [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
}
set split_report {}
if {[llength $split_roots]} {
  set means [dict create north [side_mean north] south [side_mean south]]
  set early [expr {[dict get $means north] < [dict get $means south] ? "north" : "south"}]
  set late [expr {$early eq "north" ? "south" : "north"}]
  set root [dict get $split_roots $early]
  set count 0
  set mean [dict get $means $early]
  while {$mean < [dict get $means $late] - $clock_balance_tolerance && $count < $clock_balance_limit} {
    set input [$root findITerm A]
    set feed [$input getNet]
    set delayed [odb::dbNet_create $block [$root getName]_delay_$count]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] [$root getName]_delay_buffer_$count]
    lassign [$root getLocation] rx ry
    $buffer setLocation $rx [expr {$ry + [ord::microns_to_dbu 10.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $delayed
    set root $buffer
    incr count
    estimate_parasitics -placement
    set mean [side_mean $early]
  }
  if {$count} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  lappend split_report [format "split trees: north %d and south %d sinks, means %.3f and %.3f ns; %s delayed by %d buffers to %.3f ns" \
    [dict get $split_sinks north] [dict get $split_sinks south] [dict get $means north] [dict get $means south] $early $count [side_mean $early]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set crossing_report {}
if {[llength $partition_list]} {
  set clock $clock_split
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] - px py

  # partitions' root and branches
  set partition_net [odb::dbNet_create $block ${clock}_partitions]
  $partition_net setSigType CLOCK
  set partition_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root_${clock}_partitions]
  $partition_root setLocation $px [expr {$py + [ord::microns_to_dbu 10.0]}]
  $partition_root setPlacementStatus PLACED
  [$partition_root findITerm A] connect $port_net
  [$partition_root findITerm X] connect $partition_net
  set crossing_sets [dict create]
  foreach entry $partition_list {
    lassign $entry name iterm latency
    set inst [$block findInst $name]
    dict set crossing_sets $name [crossing_registers $inst]
    if {![llength [dict get $crossing_sets $name]]} { error "partition $name: no top register at its pins" }
    lassign [centre [list $iterm]] cx cy
    set buffer [odb::dbInst_create $block [$db findMaster $partition_branch_buffer] clock_branch_buffer_$name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clock_branch_$name]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $partition_net
    [$buffer findITerm X] connect $branch_net
    $iterm connect $branch_net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_wire_length
  estimate_parasitics -placement

  # The top's trees are delayed at the port, behind the partitions' root, one buffer at a time while
  # that brings the latest partition's error nearer zero at the worse corner. Each branch is then
  # delayed at its input the same way until its own error is nearest zero. A step is predicted from
  # the last buffer's effect.
  set errors [dict create slow [crossing_errors slow] fast [crossing_errors fast]]
  set start $errors
  set count 0
  set step {slow 0.0 fast 0.0}
  while {$count < $crossing_delay_limit} {
    set latest [dict create]
    foreach corner {slow fast} { dict set latest $corner [tcl::mathfunc::max {*}[dict get $errors $corner]] }
    set worst [tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $latest $corner])} }]]
    if {$worst < $crossing_tolerance || [dict get $latest slow] < 0 || [dict get $latest fast] < 0} break
    if {$count && [tcl::mathfunc::max {*}[lmap corner {slow fast} {
          expr {abs([dict get $latest $corner] - [dict get $step $corner])} }]] >= $worst} break
    set delayed [odb::dbNet_create $block ${clock}_delay_$count]
    $delayed setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_root} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] ${clock}_delay_buffer_$count]
    $buffer setLocation $px [expr {$py + [ord::microns_to_dbu 30.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $delayed
    incr count
    estimate_parasitics -placement
    set previous $errors
    set errors [dict create slow [crossing_errors slow] fast [crossing_errors fast]]
    foreach corner {slow fast} {
      dict set step $corner [expr {[tcl::mathfunc::max {*}[dict get $previous $corner]] - \
        [tcl::mathfunc::max {*}[dict get $errors $corner]]}]
    }
  }
  set top_delay $count

  set branch_delays {}
  foreach entry $partition_list {
    set name [lindex $entry 0]
    set index [lsearch -exact -index 0 $partition_list $name]
    set branch_buffer [$block findInst clock_branch_buffer_$name]
    set added 0
    set step {slow 0.0 fast 0.0}
    while {$added < $crossing_delay_limit} {
      set own [dict create]
      foreach corner {slow fast} { dict set own $corner [lindex [dict get $errors $corner] $index] }
      set worst [tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $own $corner])} }]]
      if {$worst < $crossing_tolerance || [dict get $own slow] > 0 || [dict get $own fast] > 0} break
      if {$added && [tcl::mathfunc::max {*}[lmap corner {slow fast} {
            expr {abs([dict get $own $corner] + [dict get $step $corner])} }]] >= $worst} break
      set input [$branch_buffer findITerm A]
      set feed [$input getNet]
      set delayed [odb::dbNet_create $block clock_branch_${name}_delay_$added]
      $delayed setSigType CLOCK
      $input disconnect
      $input connect $delayed
      set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] clock_branch_${name}_delay_buffer_$added]
      lassign [$branch_buffer getLocation] bx by
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $delayed
      set branch_buffer $buffer
      incr added
      estimate_parasitics -placement
      set previous $errors
      set errors [dict create slow [crossing_errors slow] fast [crossing_errors fast]]
      foreach corner {slow fast} {
        dict set step $corner [expr {[lindex [dict get $errors $corner] $index] - [lindex [dict get $previous $corner] $index]}]
      }
    }
    lappend branch_delays $added
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set errors [dict create slow [crossing_errors slow] fast [crossing_errors fast]]
  foreach corner {slow fast} {
    lappend crossing_report [format "crossing at %s: partition registers less top registers %s ns before, %s ns after %d delay buffers at the top and %s on the branches" \
      $corner [join [lmap value [dict get $start $corner] { format %.3f $value }] " "] \
      [join [lmap value [dict get $errors $corner] { format %.3f $value }] " "] $top_delay [join $branch_delays " "]]
  }
  foreach entry $partition_list {
    set name [lindex $entry 0]
    lappend crossing_report [format "partition %s: pin at %.3f (slow) and %.3f ns (fast), %d top registers at its pins" \
      $name [clock_arrival_at $name/clk slow] [clock_arrival_at $name/clk fast] [llength [dict get $crossing_sets $name]]]
  }
}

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

# The tree net whose arrival is nearest the target, looked for further out from (cx, cy) until one is
# within the tolerance, as {error net arrival}; the branch's own net and other branches are no taps
proc nearest_tap {root_name branch_net cx cy target} {
  global clock_branch_radius clock_branch_tolerance
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $clock_branch_radius]
  set best {}
  foreach reach [list $radius [expr {2 * $radius}] [expr {4 * $radius}] 1e12] {
    foreach tap [tree_taps $root_name] {
      lassign $tap net driver
      if {[$net getName] eq [$branch_net getName]} continue
      # a level may keep its taps under the fanout limit, which counts on clock nets too
      if {[info exists ::clock_tap_fanout] && [llength [lsearch -all -inline -not -exact \
          [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]] >= $::clock_tap_fanout} continue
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
  return $best
}

# With trials set, the taps nearest in arrival, near the branch and anywhere, are each connected and
# timed, and the one that brings the branch's pins nearest the goal is kept. One guess of the branch's
# own delay did not settle: the wire to a far tap adds to it (run top-14, bank 3 led by 1.0 ns).
proc tap_by_trial {buffer iterms root_name branch_net cx cy goal} {
  global clock_branch_radius clock_branch_delay clock_tap_trials
  set block [ord::get_db_block]
  set reach [expr {4 * [ord::microns_to_dbu $clock_branch_radius]}]
  set pin "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
  set candidates {}
  foreach tap [tree_taps $root_name] {
    lassign $tap net driver
    if {[$net getName] eq [$branch_net getName]} continue
    if {[info exists ::clock_tap_fanout] && [llength [lsearch -all -inline -not -exact \
        [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]] >= $::clock_tap_fanout} continue
    set distance 0
    if {[string match */* $driver]} {
      set inst [$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
      if {[string match clock_branch_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set arrival [clock_arrival $driver]
    } else {
      set arrival 0.0
    }
    lappend candidates [list [expr {abs($arrival + $clock_branch_delay - $goal)}] $net $distance]
  }
  set candidates [lsort -real -index 0 $candidates]
  set trials {}
  foreach entry $candidates {
    if {[lindex $entry 2] <= $reach && [llength [lsearch -all -index 1 -exact $trials near]] < $clock_tap_trials} {
      lappend trials [list [lindex $entry 1] near]
    }
  }
  foreach entry [lrange $candidates 0 [expr {$clock_tap_trials - 1}]] {
    lappend trials [list [lindex $entry 1] any]
  }
  set input [$buffer findITerm A]
  set best {}
  foreach trial $trials {
    set net [lindex $trial 0]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set measured [clock_arrival $pin]
    set error [expr {abs($measured - $goal)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $measured] }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  return $best
}

# mean arrival of the registers of the same clock around a point, further out where there are none
proc register_mean_near {cx cy root_name name} {
  global clock_branch_radius
  set radius [ord::microns_to_dbu $clock_branch_radius]
  set arrivals {}
  for {set reach $radius} {![llength $arrivals] && $reach < 8 * $radius} {set reach [expr {2 * $reach}]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_register $inst]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) > $reach} continue
      set pin "[$inst getName]/CLK"
      if {$root_name ni [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]} continue
      lappend arrivals [clock_arrival $pin]
    }
  }
  if {![llength $arrivals]} { error "branch $name: no register of $root_name near its pins" }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

set radius [ord::microns_to_dbu $clock_branch_radius]
set buffer_master [$db findMaster $clock_branch_buffer]
set branch_report {}
foreach branch $branch_list {
  lassign $branch name iterms lead root_name
  lassign [centre $iterms] cx cy

  lassign [register_mean_near $cx $cy $root_name $name] register_arrival register_count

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
  if {[info exists clock_tap_trials]} {
    lassign [tap_by_trial $buffer $iterms $root_name $branch_net $cx $cy [expr {$register_arrival - $lead}]] error tap_net
  }
  foreach pass [expr {[info exists clock_tap_trials] ? {} : {1 2 3}}] {
    set target [expr {$register_arrival - $lead - $branch_delay}]
    lassign [nearest_tap $root_name $branch_net $cx $cy $target] error tap_net tap_arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tap_net
    estimate_parasitics -placement
    set branch_delay [expr {[clock_arrival "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"] - $tap_arrival}]
  }
  lappend branch_report [list $name [$tap_net getName] $register_arrival [expr {$register_arrival - $lead}] $register_count]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Registers on port paths are clocked within a limit of their mean arrival (sign-off: 0.5 ns where
# the level has macros). Where the tree clocks some later than the limit given, they are taken off
# their leaves in groups of nearby registers, and each group gets a branch tapped where the arrival
# meets the mean. Port paths are found under the functional constraints, as sign-off finds them.
proc port_registers {clock} {
  global top
  read_constraints sdc/$top.func.sdc
  set_propagated_clock [all_clocks]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000] {
    lappend pins [get_property $path startpoint]
  }
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![is_register $inst]} continue
    set clock_pin [get_pins "[$inst getName]/CLK"]
    if {$clock ni [lmap found [get_property $clock_pin clocks] { get_name $found }]} continue
    dict set registers [$inst getName] $inst
  }
  read_flow_constraints_propagated
  return [dict values $registers]
}

proc balance_port_registers {clock limit group_size group_span} {
  global clock_branch_buffer clock_branch_delay
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_name [[[$block findBTerm $clock] getNet] getName]
  set registers [port_registers $clock]
  if {![llength $registers]} { error "no register on a port path of $clock" }
  set arrivals [dict create]
  foreach inst $registers { dict set arrivals $inst [clock_arrival "[$inst getName]/CLK"] }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  dict for {inst arrival} $arrivals {
    if {$arrival > $mean + $limit} { lappend late [list [lindex [$inst getLocation] 0] $inst] }
  }
  # groups along x, each at most group_size registers within group_span
  set span [ord::microns_to_dbu $group_span]
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $late] {
    lassign $entry x inst
    if {[llength $group] && ([llength $group] >= $group_size || $x - [lindex $group 0 0] > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  if {[llength $group]} { lappend groups $group }
  set count 0
  set report {}
  foreach group $groups {
    set iterms [lmap entry $group { [lindex $entry 1] findITerm CLK }]
    foreach iterm $iterms { $iterm disconnect }
    lassign [centre $iterms] cx cy
    set buffer [odb::dbInst_create $block [$db findMaster $clock_branch_buffer] clock_branch_buffer_port_${clock}_$count]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clock_branch_port_${clock}_$count]
    $branch_net setSigType CLOCK
    [$buffer findITerm X] connect $branch_net
    foreach iterm $iterms { $iterm connect $branch_net }
    set branch_delay $clock_branch_delay
    if {[info exists ::clock_tap_trials]} {
      lassign [tap_by_trial $buffer $iterms $root_name $branch_net $cx $cy $mean] error tap_net
    }
    foreach pass [expr {[info exists ::clock_tap_trials] ? {} : {1 2 3}}] {
      lassign [nearest_tap $root_name $branch_net $cx $cy [expr {$mean - $branch_delay}]] error tap_net tap_arrival
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $tap_net
      estimate_parasitics -placement
      set branch_delay [expr {[clock_arrival "[[[lindex $iterms 0] getInst] getName]/CLK"] - $tap_arrival}]
    }
    set now [lmap iterm $iterms { clock_arrival "[[$iterm getInst] getName]/CLK" }]
    lappend report [format "port branch %d of %s tapped at %s: %d registers from %.3f to %.3f ns, now %.3f to %.3f (mean %.3f)" \
      $count $clock [$tap_net getName] [llength $iterms] \
      [tcl::mathfunc::min {*}[lmap entry $group { dict get $arrivals [lindex $entry 1] }]] \
      [tcl::mathfunc::max {*}[lmap entry $group { dict get $arrivals [lindex $entry 1] }]] \
      [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now] $mean]
    incr count
  }
  return [linsert $report 0 [format "%s: %d registers on port paths, mean %.3f ns, %d later than %.2f ns after it" \
    $clock [dict size $arrivals] $mean [llength $late] $limit]]
}

set port_report {}
if {[info exists port_skew_balance]} {
  foreach {clock limit} $port_skew_balance {
    lappend port_report {*}[balance_port_registers $clock $limit 8 $clock_branch_radius]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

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
foreach line [concat $split_report $crossing_report $port_report] { note $line }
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
repair_hold_by_role $hold_margin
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
  read_mode_constraints $mode
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect
  estimate_parasitics -placement
  begin_report cts_hold_$mode
  report {report_worst_slack -min -digits 3}
}

foreach inst $spare_flops { $inst setDoNotTouch 1 }
note "[llength $spare_flops] spare flops on the tree"
save_checkpoint 8_cts
