proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && \
    [$inst findITerm Q] ne "NULL"}]
}

# top registers that exchange data with a partition through its functional pins, through buffers and
# inverters only
proc crossing_registers {partition_inst} {
  global crossing_pin_patterns
  set registers [dict create]
  set visited [dict create]
  set queue {}
  foreach iterm [$partition_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set pin [[$iterm getMTerm] getName]
    set functional 0
    foreach pattern $crossing_pin_patterns {
      if {[string match $pattern $pin]} { set functional 1 }
    }
    if {!$functional} continue
    lappend queue [list $net 0]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $partition_inst} continue
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {$depth < 8 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {$other eq $iterm || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          if {[$other getNet] ne "NULL"} { lappend queue [list [$other getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  return [dict keys $registers]
}

# partition registers (pin arrival plus insertion delay) less the mean of the top's crossing
# registers, by partition, at one corner
proc crossing_errors {corner} {
  global partition_list crossing_sets
  set errors {}
  foreach entry $partition_list {
    lassign $entry name iterm latency
    set arrivals [lmap register [dict get $crossing_sets $name] { clock_arrival_at $register/CLK $corner }]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend errors [expr {[clock_arrival_at $name/clk $corner] + [dict get $latency $corner] - $top_mean}]
  }
  return $errors
}

# The clock plan balances the crossing on estimated parasitics, which read the top's trees about
# 0.45 ns early at the slow corner against the extraction, while the partitions' pins come within
# 0.1 ns (run top-20: ld_data[0]_reg clocked at 3.79 ns estimated and 4.26 ns extracted, the
# partitions' registers up to 0.96 ns before the top's). On the routed layout, delay buffers come off
# the port end of the top's chain until the crossing is nearest zero at the worse corner, and the
# chain of the balanced clock loses as many as keep it with the top's registers.
proc chain_buffers {prefix} {
  set block [ord::get_db_block]
  set buffers {}
  while {[set inst [$block findInst $prefix[llength $buffers]]] ne "NULL"} { lappend buffers $inst }
  return $buffers
}

proc chain_step {buffers corner} {
  set first [get_full_name [get_pins [[lindex $buffers end] getName]/A]]
  set last [get_full_name [get_pins [[lindex $buffers 0] getName]/X]]
  expr {([clock_arrival_at $last $corner] - [clock_arrival_at $first $corner]) / [llength $buffers]}
}

proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Crossing errors predicted for a shift of the top's clock at each corner, and the worst of them
proc shifted_errors {errors shifts} {
  set predicted [dict create]
  set worst 0.0
  foreach corner {slow fast} {
    set values [lmap error [dict get $errors $corner] shift [dict get $shifts $corner] { expr {$error + $shift} }]
    dict set predicted $corner $values
    foreach value $values { set worst [expr {max($worst, abs($value))}] }
  }
  list $worst $predicted
}

# Whole delay buffers move the crossing by about 0.14 ns at the slow corner, so the last step can be
# finer: the chain's buffer at the tree is given another master, and each master's shift is measured
# on the extraction at both corners before one is chosen.
proc master_shifts {inst masters errors} {
  set db [ord::get_db]
  set original [$inst getMaster]
  set shifts [dict create]
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name for the crossing's finer step" }
    if {$master eq $original || ![$inst swapMaster $master]} continue
    foreach corner {slow fast} {
      dict set shifts $name $corner [lmap after [crossing_errors $corner] before [dict get $errors $corner] {
        expr {$after - $before} }]
    }
  }
  $inst swapMaster $original
  return $shifts
}

proc trim_crossing_delay {clock balanced} {
  global partition_list crossing_sets delay_cells dont_use_cells
  set block [ord::get_db_block]
  set partition_list [partition_clock_pins $block]
  set crossing_sets [dict create]
  foreach entry $partition_list {
    set name [lindex $entry 0]
    dict set crossing_sets $name [crossing_registers [$block findInst $name]]
  }
  set chain [chain_buffers ${clock}_delay_buffer_]
  set balanced_chain [chain_buffers ${balanced}_balance_buffer_]
  if {![llength $chain]} { return "no delay buffers on $clock" }
  set errors [dict create]
  set steps [dict create]
  foreach corner {slow fast} {
    dict set errors $corner [crossing_errors $corner]
    dict set steps $corner [chain_step $chain $corner]
  }
  set best 0
  set best_error inf
  for {set count 0} {$count <= [llength $chain]} {incr count} {
    set worst 0.0
    foreach corner {slow fast} {
      foreach error [dict get $errors $corner] {
        set worst [expr {max($worst, abs($error + $count * [dict get $steps $corner]))}]
      }
    }
    if {$worst < $best_error - 0.001} {
      set best $count
      set best_error $worst
    }
  }
  set whole_shifts [dict create]
  foreach corner {slow fast} {
    set shift [expr {$best * [dict get $steps $corner]}]
    dict set whole_shifts $corner [lmap error [dict get $errors $corner] { set shift }]
  }
  lassign [shifted_errors $errors $whole_shifts] best_error predicted
  set finer "no finer step, the crossing predicted within half a delay buffer"
  set master ""
  set off_grid 0
  foreach corner {slow fast} {
    foreach value [dict get $predicted $corner] {
      if {abs($value) > 0.5 * [dict get $steps $corner]} { set off_grid 1 }
    }
  }
  if {$off_grid && [llength $chain] > 1} {
    set masters {}
    foreach name [concat sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 $delay_cells] {
      set allowed 1
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} { set allowed 0 }
      }
      if {$allowed} { lappend masters $name }
    }
    set tree_end [lindex $chain 0]
    set original [[$tree_end getMaster] getName]
    set shifts [master_shifts $tree_end $masters $errors]
    set measured {}
    dict for {name shift} $shifts {
      lappend measured [format "%s %+.3f/%+.3f" $name {*}[lmap corner {slow fast} {
        set values [dict get $shift $corner]
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
      }]]
    }
    set finer [format "no finer step on %s, none bettered %.3f ns" [$tree_end getName] $best_error]
    # one more whole buffer with a slower master, or as many with a faster one
    foreach count [list $best [expr {$best + 1}]] {
      if {$count >= [llength $chain]} continue
      dict for {name shift} $shifts {
        set total [dict create]
        foreach corner {slow fast} {
          dict set total $corner [lmap value [dict get $shift $corner] { expr {$value + $count * [dict get $steps $corner]} }]
        }
        lassign [shifted_errors $errors $total] worst
        if {$worst < $best_error - 0.001} {
          set best $count
          set best_error $worst
          set master $name
          set whole_shifts $total
        }
      }
    }
    if {$master ne ""} {
      set finer [format "finer step: %s from %s to %s" [$tree_end getName] $original $master]
      $tree_end swapMaster [[ord::get_db] findMaster $master]
    }
    append finer ", measured at the crossing (slow/fast ns): [join $measured {, }]"
  }

  # the balanced clock loses as many whole buffers as the top's registers move at the slow corner
  set balanced_count 0
  if {[llength $balanced_chain]} {
    set shifts [dict get $whole_shifts slow]
    set shift [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
    set balanced_count [expr {min([llength $balanced_chain], round($shift / [chain_step $balanced_chain slow]))}]
  }
  for {set index 1} {$index <= $best} {incr index} { remove_chain_buffer [lindex $chain end-[expr {$index - 1}]] }
  for {set index 1} {$index <= $balanced_count} {incr index} {
    remove_chain_buffer [lindex $balanced_chain end-[expr {$index - 1}]]
  }
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "crossing at %s on the extraction: %s ns, %.3f ns a delay buffer" $corner \
      [join [lmap value [dict get $errors $corner] { format %.3f $value }] " "] [dict get $steps $corner]]
  }
  lappend lines $finer
  lappend lines [format "removed %d of %d delay buffers on %s and %d of %d on %s, worst crossing predicted %.3f ns" \
    $best [llength $chain] $clock $balanced_count [llength $balanced_chain] $balanced $best_error]
  return $lines
}

# Hold buffers of earlier repairs on the crossing nets: the buffer chains that hang on a partition's
# functional pins, up to the first register or gate. Each is taken out with odb, its loads joined to
# its input net, since remove_buffers with an empty or unmatched list strips every buffer, the clock
# tree's included. The round's own hold repair then puts back only those that hold still needs.
proc crossing_hold_buffers {} {
  global crossing_pin_patterns partition
  set block [ord::get_db_block]
  set found [dict create]
  foreach partition_inst [$block getInsts] {
    if {[[$partition_inst getMaster] getName] ne $partition} continue
    set queue {}
    foreach iterm [$partition_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      set functional 0
      foreach pattern $crossing_pin_patterns {
        if {[string match $pattern $pin]} { set functional 1 }
      }
      if {$functional} { lappend queue [list $net [$iterm isOutputSignal]] }
    }
    set visited [dict create]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net downstream
      set queue [lrange $queue 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal] == $downstream} continue
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set found [$inst getName] $inst }
        set next [[$inst findITerm [expr {$downstream ? "X" : "A"}]] getNet]
        if {$next ne "NULL"} { lappend queue [list $next $downstream] }
      }
    }
  }
  return $found
}

proc remove_crossing_hold_buffers {} {
  set removed {}
  set kept {}
  dict for {name inst} [crossing_hold_buffers] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] || [$inst isDoNotTouch] ||
        [$input isDoNotTouch] || [$output isDoNotTouch]} {
      lappend kept $name
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
  }
  list $removed $kept
}

# hold buffers on the crossing nets that the round's hold repairs added after the removal
proc note_crossing_hold_repair {kept} {
  set added 0
  foreach name [dict keys [crossing_hold_buffers]] {
    if {$name ni $kept} { incr added }
  }
  note "hold buffers on the crossing nets after the hold repair: $added added since the removal"
}
