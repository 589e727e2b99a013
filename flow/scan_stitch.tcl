# Chains are stitched by location on the globally placed design. Each clock has its own chains, and
# each chain runs in a snake through a strip of its clock's flops.

# clock port that an instance's clock pin traces back to, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a flop has a clear unless its reset pin is tied off
proc has_clear {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  foreach iterm [[$reset getNet] getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return [expr {[llength [[$reset getNet] getBTerms]] || [llength [[$reset getNet] getITerms]] > 1}]
}

# the flops of one chain in snake order through their strip
proc snake_order {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $stripe)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

source $flow_dir/$level/scan.tcl
set block [ord::get_db_block]
set stripe [ord::microns_to_dbu $scan_stripe]

# scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} { error "no clock port found for [$inst getName]" }
  dict lappend flops_by_clock $clock $inst
}

set chain_file [open $build_dir/scan_chains.csv w]
puts $chain_file "chain,position,instance,clock"
begin_report scan_stitch
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} { error "no scan flops on $clock" }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $flops_by_clock $clock]]
  dict unset flops_by_clock $clock
  set count [llength $flops]
  set strips [llength $chains]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set order [snake_order [lrange $flops $first $last] $stripe]

    # A flop without a clear ends up at reset with an unknown value, which the chain would then show at
    # scan_out, so the chain's flop with a clear nearest to the last one is moved to its end.
    set ending [lindex $order end]
    if {![has_clear $ending]} {
      lassign [$ending getLocation] ex ey
      set index -1
      set nearest {}
      for {set candidate 0} {$candidate < [llength $order] - 1} {incr candidate} {
        set inst [lindex $order $candidate]
        if {![has_clear $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ex) + abs($y - $ey)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set index $candidate
        }
      }
      if {$index < 0} { error "chain $chain has no flop with a clear" }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
      note "chain $chain ends on [$moved getName], which has a clear, in place of [$ending getName]"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
        $q connect $previous
      }
      puts $chain_file "$chain,$position,[$inst getName],$clock"
      incr position
    }

    # the output port leaves its tie cell for the last flop's net
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      $out_port disconnect
      odb::dbNet_destroy $out_net
    }
    $out_port connect $previous
    note "chain $chain on $clock: $position flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }
}
close $chain_file
if {[dict size $flops_by_clock]} { error "scan flops on clocks without chains: [dict keys $flops_by_clock]" }
