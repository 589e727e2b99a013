set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

source $flow_dir/kit.tcl
source $flow_dir/$level/settings.tcl

set_thread_count 4

proc read_views {{corner slow}} {
  global tech_lef cell_lef sram_lef corner_libs abstract_views
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  foreach {lef libs} $abstract_views {
    read_lef $lef
    read_liberty [dict get $libs $corner]
  }
}

proc open_checkpoint {name {corner slow}} {
  global build_dir
  read_views $corner
  read_db $build_dir/$name.odb
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# an sdc object query that matches nothing stops the run, so a renamed port or pin cannot slip past
proc read_constraints {file} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found]} { error "QUERY $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} { error "$file: $message" }
}

# cells, buffers among them, and their area, macros aside
proc count_cells {} {
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $buffers $area]
}

proc set_layer_parasitics {} {
  global layer_rc via_resistance wire_rc_signal wire_rc_clock
  dict for {layer values} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
  set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
}

proc begin_report {name} {
  global build_dir report_file
  file mkdir $build_dir/reports
  set report_file $build_dir/reports/$name.txt
  close [open $report_file w]
}

proc report {command} {
  global report_file
  tee -file $report_file -append $command
}

proc note {text} {
  report [list puts $text]
}

# sections of a pin-order file, each {name {pins in order}}, with buses written msb:lsb expanded
proc read_pin_file {file} {
  set sections {}
  set name ""
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(.+)\]$} $line -> next]} {
      if {[llength $pins]} { lappend sections [list $name $pins] }
      set name $next
      set pins {}
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus msb lsb]} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
    } elseif {[regexp {^\w+$} $line]} {
      lappend pins $line
    } else {
      error "$file: cannot read '$line'"
    }
  }
  close $stream
  if {[llength $pins]} { lappend sections [list $name $pins] }

  # every signal port listed exactly once
  set listed {}
  foreach section $sections { lappend listed {*}[lindex $section 1] }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
  }
  set repeated [lsort [lmap pin $listed { expr {[llength [lsearch -all -exact $listed $pin]] > 1 ? $pin : [continue]} }]]
  set unknown [lmap pin $listed { expr {$pin ni $ports ? $pin : [continue]} }]
  set missing [lmap port $ports { expr {$port ni $listed ? $port : [continue]} }]
  foreach {problem pins} [list "listed twice" [lsort -unique $repeated] "not a port" $unknown "missing" $missing] {
    if {[llength $pins]} { error "$file: [llength $pins] pins $problem, such as [lrange $pins 0 4]" }
  }
  return $sections
}

proc snap {value grid {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $grid) * $grid}]
}

# area that the scan twins add to the flops they replace
proc scan_area_increase {} {
  global scan_twins scan_excluded
  set db [ord::get_db]
  set increase 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} continue
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set increase [expr {$increase + [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $increase
}
