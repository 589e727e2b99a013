# Share of each layer's tracks that global routing keeps back for detailed routing. The top keeps back
# less than the partition, because its spine is short of north-south tracks. With more kept back, global
# route sends nets round the partitions: 70 nets over 2 mm out of their way with 0.5, 0.5, 0.15 and 0.15
# on the 400 um spine (run top-4), and 420 nets with 1,000 mm of extra route with 0.4, 0.35, 0.1 and 0.1
# on the 288 um spine at 52% (run top-11); with these shares, 17 nets and 19 mm.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.05}

# No blockage is added round the macros: the partitions' pins sit on their edges, and the pixel
# banks' pins face the I/O strip, so an extension puts every pin in a blocked gcell.
set macro_extension 0

# No timing repair on the global routes: at the top it ran for over ten minutes without a pass,
# so the top is repaired on its extracted layout only.
set route_repair 0

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
# Each gap keeps 4 sites free. With 30, decap filled 17.9% of the free row area at 52% (run top-13),
# against at least half; the ECO round clears the decap under its new and changed cells before it
# legalises them, which the earlier repair after routing (DPL-0036) did not.
set decap_keep_sites 4
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# Antenna diodes on the global routes, before decap takes the free sites. They left 52 nets over the
# ratio after detailed routing (run top-15, 49 at a margin of 20% in run top-14, 146 without in run
# top-13), because the detailed routes differ from the global ones. The route stage adds none: on the
# 288 um spine its diodes (249 for 139 nets) left its second detailed route stuck at 105 shorts and
# spacing markers for six iterations (run top-12). Nor does repair_antennas in the ECO round: one round
# of 106 diodes after its route left detailed routing stuck at 88 markers (run top-15). The second ECO
# round below places diodes of its own for what is left.
set antenna_iterations {groute 4 route 0 eco 0}
set antenna_groute_margin 50

# Global routing's rip-up rounds, and detailed routing's last iteration. The first route of run top-12
# was clean at its 10th iteration, and a route that is not clean by the 20th has not converged since.
set route_congestion_iterations 50
set route_end_iteration 20

# Setup repair at placement and after the clock tree strung chains of small buffers along some nets
# (43 in a row between u_compound's bank select and pixel bank 3's write data, run top-5), which later
# repair then works round. Chains of five or more are taken out before routing, and the ECO round
# buffers those nets again on their extracted parasitics.
proc buffer_chains {min_length} {
  set next [dict create]
  set fed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    dict set next [$inst getName] [$load getName]
    dict set fed [$load getName] 1
  }
  set names {}
  foreach start [dict keys $next] {
    if {[dict exists $fed $start]} continue
    set chain [list $start]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $min_length} { lappend names {*}$chain }
  }
  return $names
}

source [file join [file dirname [info script]] .. ports.tcl]

# A port whose only load or driver is a buffer or delay cell counts as buffered, wherever that cell
# stands. At the top, repair had left such cells up to 1.6 mm from their pins, and the port then drove
# the wire: 864 fF from scan_in[10] to a buffer beside partition 2 (run top-7). Each such cell beyond
# the reach gets a buffer at the port's pin ahead of it.
proc buffer_far_ports {buffer reach clock_ports} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) <= $limit} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set where [list -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    } else {
      set where [list -net [get_nets [$net getName]]]
    }
    insert_buffer -buffer_cell $buffer {*}$where -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name far_port_buffer_$count -net_name far_port_net_$count
    incr count
  }
  return $count
}

proc before_global_route {} {
  global partition clock_ports
  set chained [buffer_chains 5]
  if {[llength $chained]} { remove_buffers {*}$chained }
  puts "removed [llength $chained] buffers in chains"
  puts "buffered [buffer_far_ports sg13g2_buf_4 25 $clock_ports] ports whose buffer stands away from the pin"
  puts "buffered [buffer_ports_alone sg13g2_buf_4 $clock_ports] ports"

  # The partition's abstract has no antenna data, so nets that cross its edge can break the rule
  # unseen. Each partition input gets a diode beside its pin, and each gate that a partition output
  # drives gets one beside it.
  set db [ord::get_db]
  set block [ord::get_db_block]
  set diode [$db findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set targets [list [list $x $y]]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
          lassign [[$load getInst] getLocation] x y
          lappend targets [list $x $y]
        }
      }
      foreach target $targets {
        lassign $target x y
        set cell [odb::dbInst_create $block $diode pin_diode_$count]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  global_connect
  detailed_placement
  puts "placed $count diodes at the partitions' pins"
}

# No repair after routing at the top: when that stage still routed every net again, it took over 20
# minutes in global routing alone (run top-3). The ECO round repairs the extracted layout and routes
# again only the nets it touched.
set eco_repair 0
set eco_round_repair 1
# With every cell legalised again, the round moved unchanged cells by up to 220 um, and the nets on
# them were routed again with detours (runs top-6 and top-7). With the unchanged cells locked, setup
# and slew repair touched 508 nets, and setup went from -0.80 ns before the round to -0.30 ns after it
# (run top-8).
set eco_round_setup_repair 1
set eco_round_lock_unchanged 1
set eco_round_antenna_rounds 0
# A second round takes the electrical limits again on the first round's extracted routes, where its
# new wire buffers had been sized on estimates (wire13956/X at 716 fF, run top-15), and gives each gate
# still over the antenna ratio a diode beside it, legalised and routed with the round's other changes.
set eco_round_passes 2
set eco_round_diode_passes {2}
# Rerouted, a few nets broke the ratio at other gates, and a diode that the router joined above the
# gate's own metal did not count (3 nets left after one round, 2 after two and 1 after three, run
# top-16), so the round gives diodes up to five times.
set eco_round_diode_rounds 5
# the first round leaves its antenna gates to the second, which gives them diodes
set eco_round_leftover_diode_rounds 0
set eco_round_driver_passes {2}
# Hold in shift is repaired in the round too, on the extracted layout: the tree stage's repair on
# estimates left -0.216 ns from aclk to clk into the configuration shadow (run top-13). The hold
# buffers then get slew and capacitance repair (hold12972 drove 805 fF across the spine, run top-13).
set eco_round_hold_modes {shift}
set eco_round_nets_after_hold 1
# With the top's logic spread evenly over the strip and the spine, the first round's incremental global
# route sent 27 of its nets round the spine's crowded foot (run release-1.2, 20 allowed then), so the
# bound on straightened nets is 40 here.
set eco_round_detour_limit 40
# The first round takes delay buffers off clk's chain at the port, and as many off aclk's, until the
# partitions' registers meet the top's at the crossing on the extraction (run top-20: -0.72 to
# -0.96 ns at the slow corner after a plan balanced on estimates).
set eco_round_crossing_trim {clk aclk}
