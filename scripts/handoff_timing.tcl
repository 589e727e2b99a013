set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set check_dir $::env(CHECK_DIR)
if {$level ni {bf_part bf_top}} { error "LEVEL is $level, expected bf_part or bf_top" }
if {$mode ni {func shift bist}} { error "MODE is $mode, expected func, shift or bist" }
if {$corner ni {slow typical fast}} { error "CORNER is $corner, expected slow, typical or fast" }

# the session reads the original sdc and writes the resolved one, or reads the resolved one back
set step $::env(STEP)
if {$step ni {original resolved}} { error "STEP is $step, expected original or resolved" }
set original_sdc sdc/$level.$mode.sdc
set resolved_sdc $handoff/$level/$level.$mode.$corner.sdc
set slack_file $check_dir/$level.$mode.$corner.$step.slack
file delete $slack_file

# hand-off views of the level and the corner
source flow/kit.tcl
set libraries [dict get $corner_libs $corner]
if {$level eq "bf_top"} { lappend libraries $handoff/bf_part/bf_part_$corner.lib }
set netlist $handoff/$level/$level.v
set spef [expr {$corner eq "typical" ? "$handoff/$level/$level.spef" : "$handoff/$level/${level}_$corner.spef"}]
foreach file [concat $libraries [list $netlist $spef [expr {$step eq "original" ? $original_sdc : $resolved_sdc}]]] {
  if {![file readable $file]} { error "cannot read $file" }
}
foreach library $libraries { read_liberty $library }
read_verilog $netlist
if {![link_design $level]} { error "$level does not link" }
read_spef $spef

if {$step eq "original"} {
  # Sign-off times the level in OpenROAD, where the clock arrival procedures leave the clock pins of
  # macros (SRAM banks and partitions) out of the mean. A plain session counts them, and at the top it
  # then picks another register, so they are held at 0 while the sdc is read and released after.
  set macro_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $sram_master bf_part]} { lappend macro_clock_pins $pin }
  }
  if {[llength $macro_clock_pins]} { set_case_analysis 0 $macro_clock_pins }

  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc $original_sdc
  set_propagated_clock [all_clocks]

  # OpenSTA keeps the released pins' drivers in its endpoint list as the dead ends they were while
  # held. Setting and removing a gating exception on the pins rebuilds the list.
  if {[llength $macro_clock_pins]} {
    unset_case_analysis $macro_clock_pins
    set_disable_inferred_clock_gating $macro_clock_pins
    unset_disable_inferred_clock_gating $macro_clock_pins
  }

  # register chosen for each clock
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set pin [get_full_name $::clock_arrival::chosen($key)]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$original_sdc: two registers chosen for $clock"
    }
    dict set references $clock $pin
  }

  # resolved sdc
  set stream [open $original_sdc]
  set text [read $stream]
  close $stream
  set removed [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $text "" text]
  if {$removed != 1} { error "$original_sdc: expected one source of the clock arrival procedures, found $removed" }
  # the top takes the divider offset of the corner from the sign-off's environment
  if {[string first ::env( $text] >= 0} {
    set pattern {\nset corner slow\nif \{\[info exists ::env\(SIGNOFF_ROLE\)\]\} \{\n.*?\n\}\n}
    if {![regsub $pattern $text "\nset corner $corner\n" text]} { error "$original_sdc: cannot resolve the corner" }
  }
  set lines {}
  set used {}
  foreach line [split $text \n] {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      if {![dict exists $references $clock]} { error "$original_sdc: no register chosen for $clock" }
      set pin [dict get $references $clock]
      if {[llength [get_pins -quiet [list $pin]]] != 1} { error "get_pins does not find $pin" }
      set line "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      dict set used $clock 1
    }
    lappend lines $line
  }
  set text [join $lines \n]
  foreach word {at_mean_arrival mean_clock_arrival /opt/signoff ::env( SIGNOFF_ clock_tree_built} {
    if {[string first $word $text] >= 0} { error "$original_sdc: '$word' is left after resolving" }
  }
  if {[regexp -line {^\s*(proc|source)\s} $text line]} { error "$original_sdc: '$line' is left after resolving" }
  if {[lsort [dict keys $used]] ne [lsort [dict keys $references]]} { error "$original_sdc: references [dict keys $references], resolved [dict keys $used]" }
  set stream [open $resolved_sdc w]
  puts $stream "# written by scripts/handoff_timing.tcl from $original_sdc for the $corner corner, with each port"
  puts $stream "# delay's reference register as sign-off chooses it at that corner"
  puts -nonewline $stream $text
  close $stream
  set stream [open $check_dir/$level.$mode.$corner.references w]
  foreach clock [lsort [dict keys $references]] { puts $stream "$clock [dict get $references $clock]" }
  close $stream
} else {
  read_sdc $resolved_sdc
  set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each port, - where no path is timed
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return - }
  format %.6f $worst
}

set stream [open $slack_file.part w]
foreach port [all_inputs -no_clocks] {
  puts $stream [list [get_full_name $port] input [worst -from $port -path_delay max] [worst -from $port -path_delay min]]
}
foreach port [all_outputs] {
  puts $stream [list [get_full_name $port] output [worst -to $port -path_delay max] [worst -to $port -path_delay min]]
}
close $stream
file rename -force $slack_file.part $slack_file

proc read_slacks {file} {
  if {![file readable $file]} { error "cannot read $file" }
  set stream [open $file]
  set slacks {}
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 4} { error "$file: cannot read '$line'" }
    lassign $line port direction setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $stream
  return $slacks
}

# comparison with the original sdc's slacks
if {$step eq "resolved"} {
  set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.001}]
  set original [read_slacks $check_dir/$level.$mode.$corner.original.slack]
  set resolved [read_slacks $slack_file]

  set report [open $check_dir/$level.$mode.$corner.diff w]
  set failures 0
  set worst {setup "" hold ""}
  set largest {setup 0.0 hold 0.0}
  set untimed 0
  foreach port [lsort -unique [concat [dict keys $original] [dict keys $resolved]]] {
    if {![dict exists $original $port] || ![dict exists $resolved $port]} {
      puts $report "$port: a port of one session only"
      incr failures
      continue
    }
    foreach check {setup hold} before [dict get $original $port] after [dict get $resolved $port] {
      if {$before eq "-" && $after eq "-"} {
        incr untimed
      } elseif {$before eq "-" || $after eq "-"} {
        set figures [lmap value [list $before $after] { expr {$value eq "-" ? "untimed" : "$value ns"} }]
        puts $report "$port: $check slack [lindex $figures 0] with the original sdc, [lindex $figures 1] with the resolved one"
        incr failures
      } else {
        set difference [expr {$after - $before}]
        if {abs($difference) > abs([dict get $largest $check])} { dict set largest $check $difference }
        if {abs($difference) > $tolerance} {
          puts $report [format "%s: %s slack %.6f ns with the original sdc, %.6f ns with the resolved one" $port $check $before $after]
          incr failures
        }
        if {[dict get $worst $check] eq "" || $before < [dict get $worst $check]} { dict set worst $check $before }
      }
    }
  }
  close $report

  set row [list $level $mode $corner [dict size $original] $untimed]
  foreach check {setup hold} {
    set value [dict get $worst $check]
    lappend row [if {$value eq ""} { list - } else { format %.3f $value }]
  }
  foreach check {setup hold} { lappend row [format %.2f [expr {1000 * [dict get $largest $check]}]] }
  lappend row $failures [expr {$failures ? "FAIL" : "pass"}]
  set stream [open $check_dir/$level.$mode.$corner.row w]
  puts $stream $row
  close $stream
  puts $row
}
