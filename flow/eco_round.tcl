source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] $level routing.tcl]
source [file join [file dirname [info script]] decap.tcl]
source [file join [file dirname [info script]] crossing.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

# Gate pins over the antenna ratio, each as {instance pin}, from check_antennas' report
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins [dict create]
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin 1 }
  }
  close $file
  set result {}
  foreach pin [dict keys $pins] {
    set cut [string last / $pin]
    lappend result [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]]
  }
  return $result
}

# A diode for each such pin, on its instance's location, for the legaliser to move beside it with the
# round's other new cells. repair_antennas is not used on the routed layout: its diodes left detailed
# routing stuck in one guide-tile worker for over ten minutes (runs top-12 and top-15).
proc place_antenna_diodes {pins prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such instance" }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $::diode_guides [$net getName]]} {
      dict set ::diode_guides [$net getName] [net_guides $net]
    }
    set cell [odb::dbInst_create $block $diode ${prefix}_diode_$count]
    # at the pin, which on a partition lies far from the instance's origin
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    if {$found} {
      $cell setLocation $x $y
    } else {
      $cell setLocation {*}[$inst getLocation]
    }
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    dict lappend ::diode_gates [$net getName] [list [$cell getName] [$inst getName] $pin_name]
    incr count
  }
  return $count
}
set diode_guides [dict create]
set diode_gates [dict create]

# a net's global route as it stands, each guide as {layer via_layer x0 y0 x1 y1 to_terminal}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $guides
}

# A net that the incremental global route sends far round its pins' box gets that box, one gcell wider,
# on every routing layer as its guide. Three nets of the release build's top ran about 5 mm for a few
# hundred micrometres (1.1 pF on sg13g2_buf_2, -4.576 ns at a reset pin, run release-1.1). A tree
# over a few pins is about as long as its box's half perimeter, so guides over twice that and 200 um
# are a detour: at three times and 500 um, a gate's net of about 1.7 mm over a 450 um box was left
# (0.38 pF on an sg13g2_o21ai_1, run top-22). This is a fallback, counted over the round and bounded
# by the level's limit of nets, since each straightened net is routed in one box over all its pins.
proc straighten_detours {nets} {
  global detour_nets detour_length
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set count 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} continue
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / $step * $step - $step}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / $step * $step - $step}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + $step - 1) / $step * $step + $step}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + $step - 1) / $step * $step + $step}]
    set span [expr {($x1 - $x0) + ($y1 - $y0)}]
    set routed 0
    foreach guide [$net getGuides] {
      if {[$guide getViaLayer] ne [$guide getLayer]} continue
      set box [$guide getBox]
      incr routed [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    if {$routed <= 2 * $span + [ord::microns_to_dbu 200.0]} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach {layer via} {Metal1 Metal1 Metal1 Metal2 Metal2 Metal2 Metal2 Metal3 Metal3 Metal3 Metal3 Metal4 \
        Metal4 Metal4 Metal4 Metal5 Metal5 Metal5} {
      set copy [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $copy setIsConnectedToTerm [expr {$layer eq "Metal1"}]
    }
    note [format "detour straightened: %s, %.0f um of guides over a %.0f um box" [$net getName] \
      [ord::dbu_to_microns $routed] [ord::dbu_to_microns $span]]
    incr count
    incr detour_nets
    set detour_length [expr {$detour_length + [ord::dbu_to_microns [expr {$routed - $span}]]}]
  }
  return $count
}
set detour_nets 0
set detour_length 0.0
if {![info exists eco_round_detour_limit]} { set eco_round_detour_limit 20 }
proc check_detours {} {
  global detour_nets detour_length eco_round_detour_limit round_name
  note [format "detours straightened in the round: %d nets, %.0f um of guides beyond their boxes (limit %d nets)" \
    $detour_nets $detour_length $eco_round_detour_limit]
  if {$detour_nets > $eco_round_detour_limit} {
    error "$round_name: $detour_nets detours straightened, over the limit of $eco_round_detour_limit"
  }
}

# A diode's net keeps the corridor of its last global route, with the gcells between each gate and its
# diode added on Metal1 to Metal3. Routed again from scratch, such nets along the spine went round the
# die's west end (the gate of _04448_ then drove 947 fF for 105, run top-16).
proc restore_diode_guides {net guides gates} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 to_terminal
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set copy [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $copy setIsConnectedToTerm $to_terminal
  }
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  foreach gate $gates {
    lassign $gate diode_name gate_name pin_name
    set xs {}
    set ys {}
    foreach name [list $diode_name $gate_name] {
      set inst [$block findInst $name]
      # a partition's or macro's pin, not its whole outline
      set box [expr {[[$inst getMaster] isBlock] ? [[$inst findITerm $pin_name] getBBox] : [$inst getBBox]}]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / $step * $step}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / $step * $step}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + $step - 1) / $step * $step}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + $step - 1) / $step * $step}]
    foreach {layer via} {Metal1 Metal1 Metal1 Metal2 Metal2 Metal2 Metal2 Metal3 Metal3 Metal3} {
      set copy [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $copy setIsConnectedToTerm [expr {$layer eq "Metal1"}]
    }
  }
}

# A level may run a second round on the first round's layout, for what the first round's own
# routing left.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set round_input [dict get {1 11_eco 2 12_eco} $pass]
set round_output [dict get {1 12_eco 2 13_eco} $pass]
set round_name [dict get {1 eco_round 2 eco_round2} $pass]
if {![info exists eco_round_passes]} { set eco_round_passes 1 }

# A metal-and-placement ECO on the routed layout: only the nets whose cells or pins changed are
# routed again, so the rest of the routing, and its timing, stays as it is.
open_checkpoint_corners $round_input
if {$pass > $eco_round_passes} {
  begin_report $round_name
  note "no round $pass at this level"
  save_checkpoint $round_output
  exit
}
set_thread_count $route_threads
set block [ord::get_db_block]
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
# The incremental global route counts the routed wires as blockages and would keep the stage's shares
# back again on top of them, which closed the spine at the south partition row's pins and sent nets
# round a partition (run spine-1: 18 detours straightened in top-24's second round, 13 with no share).
foreach layer {Metal2 Metal3 Metal4 Metal5} { set_global_routing_layer_adjustment $layer 0.0 }

# gates over the antenna ratio on the routes as they stand, in the rounds that a level gives diodes
if {![info exists eco_round_diode_passes]} { set eco_round_diode_passes {} }
set round_diodes [expr {$pass in $eco_round_diode_passes}]
set antenna_pins {}
if {$round_diodes} {
  set antenna_pins [antenna_pins $build_dir/reports/${round_name}_antenna_before.rpt]
}

lassign [extract_snapshot $round_name] snapshot spef bare_spef
set timing_before [stage_timing $snapshot $spef $bare_spef $build_dir/reports/${round_name}_timing_before.txt]
file delete $snapshot
read_corner_spefs $spef
read_flow_constraints_propagated

begin_report $round_name
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}

# a level may leave out the repair on its full reroute and keep it here
if {![info exists eco_round_repair]} { set eco_round_repair $eco_repair }
if {!$eco_round_repair} {
  note "no repair at this level"
  save_checkpoint $round_output
  exit
}

# Nets whose extracted resistor network leaves some pins apart from the driver, where the router joined
# them through a cell's pin shapes, each with those pins as {instance pin}
proc split_nets {spef} {
  set names [dict create]
  set split {}
  set section ""
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line] " "]
    set key [lindex $fields 0]
    switch -- $key {
      *NAME_MAP { set section map }
      *D_NET {
        set net [lindex $fields 1]
        set pins {}
        set driver ""
        array unset parent
        set section net
      }
      *CONN { set section conn }
      *CAP { set section cap }
      *RES { set section res }
      *END {
        if {$driver ne ""} {
          set root $driver
          while {[info exists parent($root)]} { set root $parent($root) }
          set apart {}
          foreach pin $pins {
            set node $pin
            while {[info exists parent($node)]} { set node $parent($node) }
            if {$node eq $root} continue
            lassign [split $pin :] id name
            lappend apart [list [expr {[dict exists $names $id] ? [dict get $names $id] : $id}] $name]
          }
          if {[llength $apart]} {
            lappend split [list [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] $apart]
          }
        }
        set section ""
      }
      default {
        if {$section eq "map" && [llength $fields] == 2} {
          dict set names $key [lindex $fields 1]
        } elseif {$section eq "conn" && $key in {*I *P}} {
          if {[lindex $fields 2] eq "O"} { set driver [lindex $fields 1] }
          lappend pins [lindex $fields 1]
        } elseif {$section eq "res" && [llength $fields] >= 4} {
          lassign $fields index from to
          while {[info exists parent($from)]} { set from $parent($from) }
          while {[info exists parent($to)]} { set to $parent($to) }
          if {$from ne $to} { set parent($from) $to }
        }
      }
    }
  }
  close $stream
  return $split
}
set split [split_nets $spef]
note "nets with split parasitics: [llength $split] [lmap entry [lrange $split 0 9] {lindex $entry 0}]"

# A split tie net gives the pins left apart a tie cell of their own beside them. Other split nets are
# routed again.
proc retie_split_pins {split} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach entry $split {
    lassign $entry name pins
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "split net $name is not in the database" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend rerouted $net
      continue
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_apart_tie]
    set tie_net [odb::dbNet_create $block ${name}_apart]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "split net $name: no instance $inst_name" }
      # spare cells are kept from the repair, and only here let go for the move
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin_name]
      $iterm disconnect
      $iterm connect $tie_net
      $inst setDoNotTouch $kept
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tie setPlacementStatus PLACED
    # supplies first, since global_connect passes over kept cells
    global_connect
    $tie setDoNotTouch [[$driver getInst] isDoNotTouch]
    $net setDoNotTouch $net_kept
    # kept from the repair, which cannot buffer a net whose loads are all kept
    $tie_net setDoNotTouch 1
  }
  return $rerouted
}

# The SRAM's Liberty sets no slew or load limit on its pins, and sign-off holds them to the range of its
# tables (slow corner: 0.5952 ns input slew, 64 fF output load). A pin past most of that range gets a
# buffer beside it, outside the macro.
proc buffer_macro_pins {} {
  global sram_master
  set slew_range 0.5952
  set load_range 0.064
  set share 0.8
  set gap [ord::microns_to_dbu 2.0]
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match *CLK [get_property $pin lib_pin_name]]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[get_property $pin slew_max] <= $share * $slew_range} continue
      set loads [list $pin]
    } elseif {$direction eq "output"} {
      tee -quiet -variable text "report_net -digits 5 {[get_full_name $net]}"
      if {![regexp {Total capacitance: \S+-(\S+)} $text -> load]} { error "no load read for [get_full_name $net]" }
      if {$load <= $share * $load_range} continue
      set loads [get_pins -of_objects $net -filter "direction == input"]
    } else {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name macro_pin_buffer_$count \
      -net_name macro_pin_net_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  return $count
}

# cells and net connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental
set split_rerouted [retie_split_pins $split]

# crossing delay trimmed on the extraction, in a level's first round
if {$pass == 1 && [info exists eco_round_crossing_trim]} {
  source [file join $flow_dir $level clocks.tcl]
  foreach line [trim_crossing_delay {*}$eco_round_crossing_trim] { note $line }
  lassign [remove_crossing_hold_buffers] stale_removed stale_kept
  note "hold buffers on the crossing nets from earlier repairs: [llength $stale_removed] removed, [llength $stale_kept] kept"
}
note "macro pins buffered: [buffer_macro_pins]"
# a level may keep only the hold repair here, which adds short local nets alone
if {![info exists eco_round_setup_repair]} { set eco_round_setup_repair 1 }
if {$eco_round_setup_repair} {
  repair_nets
  repair_timing -setup -skip_last_gasp -setup_margin 0.05
}
# hold on the parasitics without fill, its lower bound
read_corner_spefs $bare_spef
set cells_before_hold [llength [$block getInsts]]
repair_hold_by_role 0.03
# A level may then repair hold under the constraints of other modes, whose clocks reach their pins
# without the functional offsets. Those constraints stay loaded to the end of the round, which times
# nothing after the repair.
if {![info exists eco_round_hold_modes]} { set eco_round_hold_modes {} }
foreach mode $eco_round_hold_modes {
  read_mode_constraints $mode
  report [list report_worst_slack -min -digits 3]
  repair_timing -hold -hold_margin 0.03
  report [list report_worst_slack -min -digits 3]
}
if {[info exists stale_kept]} { note_crossing_hold_repair $stale_kept }
# and may repair slew and capacitance again on the nets that the hold buffers drive, where it added
# any. After a round's repairs, repair_design builds its trees from the global routes that the round
# restored from the guides, and one of those stopped it on a net that no repair had touched (RSZ-0074,
# "found route to 1 pins, expected 2", in the top's second round with no hold buffer, run top-20).
# The same stop came again on a placement buffer's two-load net with one hold buffer elsewhere (run
# top-24), so the repair is then made on placement estimates, which need no route.
proc repair_nets_after_hold {} {
  if {![catch {repair_nets} message]} return
  if {![string match *RSZ-0074* $message]} { error $message }
  note "repair_design stopped on a global route ($message), repeated on placement estimates"
  estimate_parasitics -placement
  repair_nets
}
if {[info exists eco_round_nets_after_hold] && $eco_round_nets_after_hold} {
  set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
  note "hold buffers before the slew repair: $hold_buffers"
  if {$hold_buffers > 0} { repair_nets_after_hold }
}

# Resizer's repair buffers nets on estimated parasitics only, and passes over the extracted ones (it
# left wire13946 driving 642 fF against 600 in both rounds, run top-16). In the rounds that a level
# names, each cell still over its capacitance limit on the extracted parasitics takes the smallest
# drive of its kind with half its load to spare, and each driving a pin over its slew limit takes
# twice its drive. Where no drive is that large, the largest one serves: a sg13g2_buf_8 at 971 fF
# against 600 had been left as it was, and sign-off failed its load and the slew at its diodes (run
# top-20). The kit's limits grow with the drive (0.6 pF for sg13g2_buf_2).
proc buffer_driver_output {name} {
  global round_name driver_buffer_cell
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq "" || [[$output getNet] isDoNotTouch]} { return 0 }
  set net [$output getNet]
  set index 0
  while {[$block findInst ${round_name}_drive_$index] ne "NULL"} { incr index }
  set master [[ord::get_db] findMaster $driver_buffer_cell]
  set buffer [odb::dbInst_create $block $master ${round_name}_drive_$index]
  set inner [odb::dbNet_create $block ${round_name}_drive_net_$index]
  $output disconnect
  $output connect $inner
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $inner }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  # at the gate's output pin; legalisation finds the site
  lassign [$output getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}
if {![info exists driver_buffer_cell]} { set driver_buffer_cell sg13g2_buf_4 }

proc size_up_drivers {} {
  global dont_use_cells
  set factors [dict create]
  foreach check {-max_capacitance -max_slew} {
    tee -quiet -variable text "report_check_types $check -violators -digits 4"
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> name limit value]} continue
      set factor [expr {$check eq "-max_slew" ? 2.0 : 1.5 * $value / $limit}]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $factors $cell] || [dict get $factors $cell] < $factor} { dict set factors $cell $factor }
      }
    }
  }
  set count 0
  dict for {name factor} $factors {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size]} continue
    # the clock trees' cells keep the drive that balanced them
    set clock_net ""
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net [[$iterm getNet] getName]
      }
    }
    if {$clock_net ne ""} {
      puts "left $name ($master) on clock net $clock_net"
      continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      puts "left $name ($master), which is kept"
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      set candidate [get_name $lib_cell]
      if {![regexp "^${family}_(\\d+)\$" $candidate -> drive] || $drive <= $size} continue
      if {[llength [lmap pattern $dont_use_cells { expr {[string match $pattern $candidate] ? 1 : [continue]} }]]} continue
      lappend sizes $drive
    }
    set sizes [lsort -integer -unique $sizes]
    # A gate that the kit makes in no larger drive gets a buffer at its output, which takes its load:
    # an sg13g2_o21ai_1 of the BIST controller drove 0.20 pF at 2.97 ns after the first round and
    # 0.38 pF at 5.65 ns after the second, -1.395 ns on its paths (run top-22).
    if {![llength $sizes]} {
      if {[string match sg13g2_buf* $family] || [string match sg13g2_inv* $family]} continue
      if {[buffer_driver_output $name]} {
        puts "buffered the output of $name ($master), which the kit makes in no larger drive"
        incr count
      }
      continue
    }
    set target ${family}_[lindex $sizes end]
    foreach drive $sizes {
      if {$drive >= $size * $factor} {
        set target ${family}_$drive
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    puts "sized $name from $master to $target"
    incr count
  }
  return $count
}
if {![info exists eco_round_driver_passes]} { set eco_round_driver_passes {} }
if {$pass in $eco_round_driver_passes} { note "drivers sized up on the extracted parasitics: [size_up_drivers]" }

# Where the repair needs more room than the rows keep free beside the decap, the decap under the new
# and changed cells gives way first. Only if that is not enough is all decap taken out and put back in
# the gaps that remain after legalisation, which costs a reroute of much of the layout's Metal1.
proc clear_decap_under_changes {cells_before {margin 0.0}} {
  set block [ord::get_db_block]
  set decap_rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend decap_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  # the changed cells are found first, since the instance list holds the decap that goes
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match DECAP_* $name]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu $margin]
    lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed 0
  foreach box $changed {
    lassign $box box_x0 box_y0 box_x1 box_y1
    dict for {y decaps} $decap_rows {
      if {$y < $box_y0 || $y >= $box_y1} continue
      set kept {}
      foreach decap $decaps {
        lassign $decap x0 x1 cell
        if {$x1 > $box_x0 && $x0 < $box_x1} {
          odb::dbInst_destroy $cell
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set decap_rows $y $kept
    }
  }
  return $removed
}
# Legalisation of the whole top failed even with no cell changed (DPL-0036 on decap at the spine's
# north end), so the unchanged cells are locked for the later tries and only new and changed cells move.
proc lock_unchanged {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
  return $locked
}
# changed cells back where the repair put them, by name, since clearing decap destroys instances
proc restore_changed {repaired} {
  set block [ord::get_db_block]
  dict for {name entry} $repaired {
    lassign $entry - location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "LOCKED"} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
}
if {$round_diodes} {
  note "antenna diodes placed: [place_antenna_diodes $antenna_pins $round_name] for [llength $antenna_pins] pins"
  global_connect
}

# A fallback that moves every cell or refills the decap changes far more of the signed-off layout than
# the repair itself (run top-15: such a pass completed with setup at -4.525 ns). The round fails beyond
# the level's limit of moved cells, and on a refill, unless the level allows it.
if {![info exists eco_round_move_limit]} { set eco_round_move_limit 500 }
if {![info exists eco_round_allow_refill]} { set eco_round_allow_refill 0 }
if {![info exists eco_round_allow_antenna]} { set eco_round_allow_antenna 0 }
set decap_locked 0
set decap_cleared 0
set decap_refilled 0
# a failed legalisation leaves cells moved, so each try starts from the repair's placement
set repaired [dict create]
foreach inst [$block getInsts] {
  dict set repaired [$inst getName] [list $inst [$inst getLocation] [$inst getOrient]]
}
# A level may lock its unchanged cells from the first try: at the top, legalising every cell moved
# unchanged ones by up to 220 um beside the new ones, and the 927 nets on them were routed again with
# detours (run top-7).
if {![info exists eco_round_lock_unchanged]} { set eco_round_lock_unchanged 0 }
# Such a level clears the decap under its changed cells before any legalisation, so that no cell is
# destroyed between tries.
if {$eco_round_lock_unchanged} {
  set whole_failed 1
  set message "not tried, since this level locks its unchanged cells"
  set decap_cleared [clear_decap_under_changes $cells_before]
  set repaired [dict create]
  foreach inst [$block getInsts] {
    dict set repaired [$inst getName] [list $inst [$inst getLocation] [$inst getOrient]]
  }
} else {
  set whole_failed [catch {detailed_placement} message]
}
if {$whole_failed} {
  puts "legalisation of every cell: $message"
  dict for {name entry} $repaired {
    lassign $entry inst location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  set locked [lock_unchanged $cells_before]
  set decap_locked [llength $locked]
  set failed [catch {detailed_placement} message]
  if {$failed} {
    puts "legalisation of the changed cells alone failed: $message"
    dict for {name entry} $repaired {
      lassign $entry inst location orient
      if {[$inst getPlacementStatus] eq "LOCKED"} continue
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
    if {!$eco_round_lock_unchanged} {
      set decap_cleared [clear_decap_under_changes $cells_before]
      set failed [catch {detailed_placement} message]
    }
    # A level that locks its unchanged cells clears decap further round the changed cells first: with
    # four free sites a gap, 61 of 100 new cells found none under the decap cleared beneath them alone
    # (run top-15).
    foreach margin [expr {$eco_round_lock_unchanged ? {5.0 20.0 60.0} : {}}] {
      if {!$failed} break
      puts "legalisation of the changed cells with $decap_cleared decap cells cleared failed: $message"
      restore_changed $repaired
      incr decap_cleared [clear_decap_under_changes $cells_before $margin]
      set failed [catch {detailed_placement} message]
    }
  }
  # by name, since clearing decap destroys some of the locked cells
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  # A level that locks its unchanged cells then lets every cell move, which reroutes more nets but
  # keeps the decap (run top-12: one changed register found no site among the locked cells).
  if {$failed && $eco_round_lock_unchanged} {
    puts "legalisation of the changed cells with $decap_cleared decap cells cleared failed: $message"
    restore_changed $repaired
    set failed [catch {detailed_placement} message]
  }
  if {$failed} {
    puts "legalisation with $decap_cleared decap cells cleared failed: $message"
    if {!$eco_round_allow_refill} {
      error "$round_name: legalisation failed and this level does not allow its decap to be taken out and put back"
    }
    foreach inst [$block getInsts] {
      if {[string match DECAP_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    detailed_placement
    fill_decap
    set decap_refilled 1
  }
}
global_connect

set moved [moved_cells $cells_before]
note "cells that were there before and moved: $moved (limit $eco_round_move_limit)"
if {$moved > $eco_round_move_limit} {
  error "$round_name: legalisation moved $moved cells that the repair did not change, over the limit of $eco_round_move_limit"
}

set touched [touched_nets $cells_before $nets_before]
foreach net $split_rerouted {
  dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
note "detours straightened: [straighten_detours [dict values $touched]]"
check_detours

# only where the diode is the net's one change
set corridors 0
if {!$round_diodes} { set diode_guides [dict create] }
dict for {name guides} $diode_guides {
  set net [$block findNet $name]
  set pins [lmap pin [net_pins $net] { expr {[string match ${round_name}_diode_* [lindex $pin 0]] ? [continue] : $pin} }]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} continue
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] ne $now} { set moved 1 }
  }
  if {$moved} continue
  restore_diode_guides $net $guides [dict get $diode_gates $name]
  incr corridors
}
if {$round_diodes} { note "diode nets kept on their last global route: $corridors of [dict size $diode_guides]" }

# Detailed routing's last passes work on the guides of the nets at each marker, and merge those that
# meet into one region. Whole long guides made regions a millimetre long, whose rule checker had not
# finished after ten minutes on one thread (runs top-15 and top-16), so long guides are cut into
# pieces of at most 20 gcells first. A straightened detour's guides cover its pins' whole box on
# every layer and between layers, and the uncut ones between layers made one region of 439 by 1,562 um
# at two markers on test_mode, where the router stopped with std::length_error (run top-24). So every
# guide, between layers too, is cut both ways.
proc split_long_guides {gcells} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set limit [expr {$gcells * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 <= $limit && $y1 - $y0 <= $limit} continue
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set to_terminal [$guide isConnectedToTerm]
      set jumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      for {set left $x0} {$left < $x1} {incr left $limit} {
        for {set bottom $y0} {$bottom < $y1} {incr bottom $limit} {
          set piece [odb::new_Rect $left $bottom [expr {min($left + $limit, $x1)}] [expr {min($bottom + $limit, $y1)}]]
          set copy [odb::dbGuide_create $net $layer $via_layer $piece 0]
          $copy setIsConnectedToTerm $to_terminal
          $copy setIsJumper $jumper
        }
      }
      incr count
    }
  }
  return $count
}
if {$round_diodes} { note "long guides cut: [split_long_guides 20]" }

detailed_route -output_drc $build_dir/reports/${round_name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [check_antennas -report_file $build_dir/reports/${round_name}_antenna.rpt]
# The incremental global route that repair_antennas runs marks its guides through crowded gcells, and
# detailed routing then refuses every guide (DRT-0352), although its first pass over the same crowding
# converged. The marks are taken off, as -allow_congestion intends.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}
# a level may give antenna repair more than one round here
if {![info exists eco_round_antenna_rounds]} { set eco_round_antenna_rounds 1 }
for {set round 0} {$violations > 0 && $round < $eco_round_antenna_rounds} {incr round} {
  repair_antennas -ratio_margin 20 -iterations 1
  note "congested guides unmarked after antenna repair: [unmark_congested_guides]"
  detailed_route -output_drc $build_dir/reports/${round_name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/${round_name}_antenna.rpt]
}

# Where rerouted nets left gates over the ratio again, those gates get diodes in further rounds of the
# same kind, each routing again only the nets that got one.
proc diode_round {prefix report} {
  global build_dir route_end_iteration round_name
  set block [ord::get_db_block]
  set pins [antenna_pins $report]
  set ::diode_guides [dict create]
  set ::diode_gates [dict create]
  global_route -start_incremental
  set count [place_antenna_diodes $pins $prefix]
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_diode_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  dict for {name guides} $::diode_guides {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  dict for {name guides} $::diode_guides {
    restore_diode_guides [$block findNet $name] $guides [dict get $::diode_gates $name]
  }
  split_long_guides 20
  detailed_route -output_drc $build_dir/reports/${round_name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  note "antenna diodes placed in $prefix: $count for [llength $pins] pins"
  return [check_antennas -report_file $report]
}
# A gate that diodes leave over the ratio gets an sg13g2_buf_4 at its pin, whose gate, three times a
# delay cell's, takes the long wire: a hold buffer's input stayed at a cumulative ratio of 233 on Metal2
# against 200 after four diodes (run top-25). The new cells find sites in decap cleared round them.
proc antenna_buffer_round {prefix report} {
  global build_dir route_end_iteration round_name
  set block [ord::get_db_block]
  set pins [antenna_pins $report]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  set nets {}
  set count 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such instance" }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend nets [[$iterm getNet] getName] ${prefix}_net_$count
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_buffer_$count \
      -net_name ${prefix}_net_$count
    incr count
  }
  set failed 1
  foreach margin {0.0 5.0 20.0 60.0} {
    clear_decap_under_changes $cells $margin
    set locked [lock_unchanged $cells]
    set failed [catch {detailed_placement} message]
    foreach name $locked {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    if {!$failed} break
  }
  if {$failed} { error "$round_name: the antenna buffers found no sites" }
  global_connect
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  split_long_guides 20
  detailed_route -output_drc $build_dir/reports/${round_name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  note "antenna buffers placed in $prefix: $count for [llength $pins] pins"
  return [check_antennas -report_file $report]
}
if {![info exists eco_round_diode_rounds]} { set eco_round_diode_rounds 0 }
# In a round without diodes of its own, gates that the router's repair leaves over the ratio get them
# all the same, in up to the level's number of further rounds (run partition-8: one gate left at a
# cumulative ratio of 436 after one repair).
if {![info exists eco_round_leftover_diode_rounds]} { set eco_round_leftover_diode_rounds 2 }
if {!$round_diodes} { set eco_round_diode_rounds [expr {$eco_round_leftover_diode_rounds + 1}] }
for {set round 1} {$violations > 0 && $round < $eco_round_diode_rounds} {incr round} {
  set violations [diode_round ${round_name}_$round $build_dir/reports/${round_name}_antenna.rpt]
}
# a round that gives no diodes leaves its gates to the level's next round
set clears_antennas [expr {$eco_round_diode_rounds > 1}]
if {$violations > 0 && $clears_antennas} {
  set violations [antenna_buffer_round ${round_name}_antenna $build_dir/reports/${round_name}_antenna.rpt]
}

filler_placement -prefix FILLER_ $filler_cells
global_connect

note "nets touched by the repair: [dict size $touched], of which routed before: $rerouted"
note "unchanged cells locked for legalisation: $decap_locked"
note "decap cells cleared under new and changed cells: $decap_cleared"
note "decap taken out and put back for the repair: $decap_refilled"
note "routing violations: [detailed_route_num_drvs]"
note "antenna violations after the ECO route: $violations"
report {check_placement -verbose}

# The round's own timing, extracted again and compared with the timing before it
proc closing_timing {try} {
  global build_dir round_name timing_before
  lassign [extract_snapshot ${round_name}_after] snapshot spef bare_spef
  set timing_after [stage_timing $snapshot $spef $bare_spef $build_dir/reports/${round_name}_timing_after.txt]
  file delete $snapshot
  return [closing_check $timing_before $timing_after "timing before the round and after it ($try)"]
}

# Hold that the round's own rerouting breaks again is repaired once more on the extraction after it,
# with every other cell locked and only the changed cells' nets routed again (run partition-9:
# ld_data_q[159]_reg at -0.023 ns at the fast corner after the round, -0.017 ns at another endpoint
# before it). Drivers that the round's own diodes and routing put over their load or slew limit are
# sized up the same way, in the rounds that size drivers (run top-20: a sg13g2_buf_2 at 971 fF
# against 600 once its two new diodes were routed).
proc after_route_fixup {spef bare_spef setup hold drivers} {
  global build_dir round_name route_end_iteration filler_cells eco_round_hold_modes
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
  }
  global_route -start_incremental
  set sized 0
  if {$drivers} {
    read_corner_spefs $spef
    set sized [size_up_drivers]
  }
  if {$setup} {
    read_corner_spefs $spef
    repair_timing -setup -skip_last_gasp -setup_margin 0.05
  }
  if {$hold} {
    read_corner_spefs $bare_spef
    repair_hold_by_role 0.03
    foreach mode $eco_round_hold_modes {
      read_mode_constraints $mode
      repair_timing -hold -hold_margin 0.03
    }
    if {[info exists ::stale_kept]} { note_crossing_hold_repair $::stale_kept }
  }
  # the new cells find sites in decap cleared further round them, as in the round itself
  set failed 1
  foreach margin {0.0 5.0 20.0 60.0} {
    clear_decap_under_changes $cells $margin
    set locked [lock_unchanged $cells]
    set failed [catch {detailed_placement} message]
    foreach name $locked {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    if {!$failed} break
    puts "legalisation of the repair's cells with decap cleared $margin um round them failed: $message"
  }
  if {$failed} { error "$round_name: the repair after the round's routing found no sites" }
  global_connect
  # nets whose pins changed, and nets on a cell that is new, resized or moved
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $nets [$net getName]] && [dict get $nets [$net getName]] eq [net_pins $net]} continue
    dict set changed [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match DECAP_* $name]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
  global_route -end_incremental -allow_congestion
  note "detours straightened after the repair: [straighten_detours [dict values $changed]]"
  check_detours
  detailed_route -output_drc $build_dir/reports/${round_name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  note "repaired again after the round's routing: $added cells added less decap cleared, $sized drivers sized up, [dict size $changed] nets routed again, routing violations [detailed_route_num_drvs]"
}

# pins over their load or slew limit on an extraction
proc electrical_violations {spef} {
  read_corner_spefs $spef
  tee -quiet -variable text "report_check_types -max_capacitance -max_slew -violators -digits 4"
  return [regexp -all {\(VIOLATED\)} $text]
}

set after_spef $build_dir/reports/${round_name}_after.spef
# Endpoints that the round's own routing leaves violating are repaired once more on the extraction
# after it, with every other cell locked: a partition round whose repair ended at +0.009 ns left one
# setup endpoint at -0.025 ns after routing (run partition-11).
set failures [closing_timing 1]
set setup_failed [expr {[llength [lsearch -all -index 3 -exact $failures setup]] > 0}]
set hold_failed [expr {[llength [lsearch -all -index 3 -exact $failures hold]] > 0}]
set sizing [expr {$pass in $eco_round_driver_passes}]
set electrical [electrical_violations $after_spef]
note "pins over their load or slew limit after the round (1): $electrical"
if {$setup_failed || $hold_failed || ($sizing && $electrical)} {
  after_route_fixup $after_spef $build_dir/reports/${round_name}_after_bare.spef $setup_failed $hold_failed \
    [expr {$sizing && $electrical}]
  # the nets routed again can break the antenna ratio anew (run top-21: u_part1/cfg_data[7] at 430
  # against 200 after its driver was sized), and get diodes as in the round
  set report $build_dir/reports/${round_name}_antenna.rpt
  set violations [check_antennas -report_file $report]
  note "antenna violations after the repair: $violations"
  for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    set violations [diode_round ${round_name}_repair_$round $report]
  }
  if {$violations > 0 && $clears_antennas} { set violations [antenna_buffer_round ${round_name}_repair_antenna $report] }
  if {$round > 1} { note "antenna violations after the repair's diodes: $violations" }
  filler_placement -prefix FILLER_ $filler_cells
  global_connect
  set failures [closing_timing 2]
  note "pins over their load or slew limit after the round (2): [electrical_violations $after_spef]"
}
if {[llength $failures]} {
  error "$round_name: [llength $failures] endpoints violate anew or lost more than $eco_slack_loss ns"
}
# a gate left over the antenna ratio stops the round, which had passed one on to sign-off (run top-25)
set violations [check_antennas -report_file $build_dir/reports/${round_name}_antenna_after.rpt]
note "antenna violations at the end of the round: $violations"
if {$violations > 0 && $clears_antennas && !$eco_round_allow_antenna} {
  error "$round_name: $violations nets over the antenna ratio at the end of the round"
}

save_checkpoint $round_output
