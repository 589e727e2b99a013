source flow/open.tcl
source flow/corners.tcl

set corner $::env(CORNER)
if {$corner ni {slow typical fast}} { error "CORNER is $corner, expected slow, typical or fast" }
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$build_dir/${top}_$corner.lib"}]
set latency_file [file rootname $model].latency
set netlist $build_dir/final.v
set spef [expr {$corner eq "typical" ? "$build_dir/final.spef" : [corner_spef $build_dir/final.spef $corner]}]
foreach file [list $model $latency_file $netlist $spef] {
  if {![file readable $file]} { error "cannot read $file" }
}

# tolerance in ns, and the output load of the func sdc in pF
set tolerance 0.020
set tolerance_share 0.05
set output_load 0.010

# Liberty groups as a stack of {type name attributes children}. The parser takes only the
# one-statement-per-line form that write_timing_model writes and stops at anything else.
proc read_liberty_groups {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set stack [list [list file $file {} {}]]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
      lappend stack [list $type $name {} {}]
    } elseif {$line eq "\}"} {
      if {[llength $stack] < 2} { error "$file:$number: unbalanced brace" }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      lset parent 3 [concat [lindex $parent 3] [list $group]]
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> key value] ||
              [regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set group [lindex $stack end]
      lset group 2 [dict replace [lindex $group 2] $key [string trim $value \"]]
      lset stack end $group
    } else {
      error "$file:$number: cannot read '$line'"
    }
  }
  if {[llength $stack] != 1} { error "$file: [expr {[llength $stack] - 1}] groups left open" }
  return [lindex $stack 0 3]
}

proc numbers {text where} {
  set values [lmap value [split $text ,] { string trim $value }]
  foreach value $values {
    if {![string is double -strict $value]} { error "$where: '$value' is not a number" }
  }
  return $values
}

# linear in load, and straight on past the ends as OpenSTA reads a table
proc interpolate {index values load} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1} { return [lindex $values 0] }
  set low 0
  while {$low < $last - 1 && $load > [lindex $index [expr {$low + 1}]]} { incr low }
  lassign [lrange $index $low [expr {$low + 1}]] x0 x1
  lassign [lrange $values $low [expr {$low + 1}]] y0 y1
  expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# model pins with direction, capacitance and arcs keyed by timing type, related pin and transition
set libraries [read_liberty_groups $model]
if {[llength $libraries] != 1 || [lindex $libraries 0 0] ne "library"} { error "$model: expected one library group" }
set library [lindex $libraries 0]
if {[lindex $library 1] ne "${top}_$corner"} { error "$model: library [lindex $library 1], expected ${top}_$corner" }
set cells [lmap group [lindex $library 3] { expr {[lindex $group 0] eq "cell" ? $group : [continue]} }]
if {[llength $cells] != 1 || [lindex $cells 0 1] ne $top} { error "$model: expected the one cell $top" }
set units [lindex $library 2]
if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ns" ||
    ![dict exists $units capacitive_load_unit] || [string map {" " ""} [dict get $units capacitive_load_unit]] ne "1,pF"} {
  error "$model: expected times in ns and loads in pF"
}

set model_pins {}
proc add_pin {group} {
  global model model_pins
  lassign $group type name attributes children
  foreach key {direction capacitance} {
    if {![dict exists $attributes $key]} { error "$model: pin $name has no $key" }
  }
  set arcs {}
  foreach timing $children {
    lassign $timing timing_type - timing_attributes tables
    if {$timing_type ne "timing"} continue
    foreach key {related_pin timing_type} {
      if {![dict exists $timing_attributes $key]} { error "$model: an arc of $name has no $key" }
    }
    foreach table $tables {
      lassign $table table_type - table_attributes
      if {![regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table_type -> constraint_edge delay_edge]} continue
      set where "$model: $name [dict get $timing_attributes timing_type] $table_type"
      if {![dict exists $table_attributes values]} { error "$where has no values" }
      set values [numbers [dict get $table_attributes values] $where]
      set index [expr {[dict exists $table_attributes index_1] ? [numbers [dict get $table_attributes index_1] $where] : {}}]
      if {[llength $index] != [llength $values] && !([llength $index] == 0 && [llength $values] == 1)} {
        error "$where: [llength $values] values on [llength $index] loads"
      }
      set key [list [dict get $timing_attributes timing_type] [dict get $timing_attributes related_pin] $constraint_edge$delay_edge]
      if {[dict exists $arcs $key]} { error "$where: arc given twice" }
      dict set arcs $key [list $index $values]
    }
  }
  if {[dict exists $model_pins $name]} { error "$model: pin $name given twice" }
  dict set model_pins $name [list [dict get $attributes direction] [dict get $attributes capacitance] $arcs]
}
foreach group [lindex $cells 0 3] {
  if {[lindex $group 0] eq "pin"} {
    add_pin $group
  } elseif {[lindex $group 0] eq "bus"} {
    foreach member [lindex $group 3] {
      if {[lindex $member 0] eq "pin"} { add_pin $member }
    }
  }
}

set stream [open $latency_file]
set latency_text [read $stream]
close $stream
if {![regexp {^min ([-0-9.e]+) max ([-0-9.e]+)\s*$} $latency_text -> model_insertion_min model_insertion_max]} {
  error "$latency_file: cannot read '[string trim $latency_text]'"
}

# the flat partition as abstract.tcl times it
read_views $corner
read_verilog $netlist
link_design $top
read_spef $spef

rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set_propagated_clock [all_clocks]
read_constraints sdc/$top.func.sdc
set_propagated_clock [all_clocks]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
unset_timing_derate
unset_clock_uncertainty -setup -hold [get_clocks clk]

# Every port is timed from or to the rising edge of clk at the clk port, with zero delay outside.
# The model's arcs count from the clk pin through the partition's own tree, and the flat paths start
# at the same pin, so neither side adds the insertion delay of the latency file.
set clock [get_clocks clk]
set period [get_property $clock period]
unset_input_delay -clock $clock [all_inputs -no_clocks]
unset_output_delay -clock $clock [all_outputs]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
set_load $output_load [all_outputs]

proc ns {seconds} { sta::time_sta_ui $seconds }

# worst margin over the checks that a port's edge reaches, empty without any
proc flat_check {port edge check clock_edge} {
  global clock period
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set margins {}
  foreach end [find_timing_paths -${edge}_from $port -${clock_edge}_to $clock -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [ns [$end slack]]
    lappend margins [expr {$check eq "setup" ? $period - $slack : -$slack}]
  }
  expr {[llength $margins] ? [tcl::mathfunc::max {*}$margins] : ""}
}

proc flat_arrival {port edge launch side} {
  global clock
  set arrivals {}
  foreach end [find_timing_paths -${launch}_from $clock -${edge}_to $port -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    lappend arrivals [ns [$end data_arrival_time]]
  }
  if {![llength $arrivals]} { return "" }
  expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}
}

set rows {}
set failures {}
set compared 0
set worst {}
proc compare {port arc model flat} {
  global rows failures tolerance tolerance_share worst compared
  if {$model eq "" && $flat eq ""} {
    lappend rows [list $port $arc - - - "pass, no arc in either"]
    return
  }
  if {$model eq "" || $flat eq ""} {
    set missing [expr {$model eq "" ? "model" : "flat partition"}]
    lappend rows [list $port $arc [expr {$model eq "" ? "-" : [format %.4f $model]}] \
      [expr {$flat eq "" ? "-" : [format %.4f $flat]}] - "FAIL, no arc in the $missing"]
    lappend failures "$port $arc: no arc in the $missing"
    return
  }
  incr compared
  set difference [expr {$model - $flat}]
  set limit [expr {max($tolerance, $tolerance_share * abs($flat))}]
  set result [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} { lappend failures [format "%s %s: model %.4f ns, flat %.4f ns" $port $arc $model $flat] }
  lappend rows [list $port $arc [format %.4f $model] [format %.4f $flat] [format %.1f [expr {1000 * $difference}]] $result]
  set kind [lindex $arc 0]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $arc $limit]
  }
}

# ports on both sides
set ports {}
foreach port [get_ports *] { lappend ports [get_full_name $port] }
# write_timing_model gives the supply nets plain input pins without arcs
foreach name [dict keys $model_pins] {
  lassign [dict get $model_pins $name] direction capacitance arcs
  if {$name in $power_nets && $name ni $ports && ![dict size $arcs] && $capacitance == 0} {
    lappend rows [list $name - - - - "pass, supply pin without arcs"]
  } elseif {$name ni $ports} {
    lappend rows [list $name - - - - "FAIL, not a port of the netlist"]
    lappend failures "$name: in the model, not a port of the netlist"
  }
}

set spread {0 ""}
foreach name [lsort -dictionary $ports] {
  if {![dict exists $model_pins $name]} {
    lappend rows [list $name - - - - "FAIL, no pin in the model"]
    lappend failures "$name: no pin in the model"
    continue
  }
  lassign [dict get $model_pins $name] direction capacitance arcs
  set port [get_ports $name]
  set flat_direction [get_property $port direction]
  if {$direction ne $flat_direction} {
    lappend rows [list $name - - - - "FAIL, $direction in the model, $flat_direction in the netlist"]
    lappend failures "$name: $direction in the model, $flat_direction in the netlist"
    continue
  }
  if {$direction eq "input" && $name ne "clk"} {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set key [list ${check}_rising clk $edge]
        set model_value [expr {[dict exists $arcs $key] ? [lindex [dict get $arcs $key] 1 0] : ""}]
        dict unset arcs $key
        compare $name [list ${check}_rising $edge] $model_value [flat_check $port $edge $check rise]
        if {[flat_check $port $edge $check fall] ne ""} {
          lappend rows [list $name [list ${check}_falling $edge] - - - "FAIL, falling-edge checks are not compared"]
          lappend failures "$name: reaches a check on the falling edge of clk"
        }
      }
    }
  } elseif {$direction eq "output"} {
    # the top adds the pin's own capacitance to the net, so the table is read at both together
    set load [expr {$capacitance + $output_load}]
    foreach edge {rise fall} {
      set key [list rising_edge clk $edge]
      set model_value [expr {[dict exists $arcs $key] ? [interpolate {*}[dict get $arcs $key] $load] : ""}]
      dict unset arcs $key
      set late [flat_arrival $port $edge rise max]
      compare $name [list rising_edge $edge] $model_value $late
      set early [flat_arrival $port $edge rise min]
      if {$late ne "" && $early ne "" && $late - $early > [lindex $spread 0]} {
        set spread [list [expr {$late - $early}] "$name $edge"]
      }
      if {[flat_arrival $port $edge fall max] ne ""} {
        lappend rows [list $name [list falling_edge $edge] - - - "FAIL, falling-edge launches are not compared"]
        lappend failures "$name: launched on the falling edge of clk"
      }
    }
  } elseif {$name ne "clk"} {
    lappend rows [list $name - - - - "FAIL, $direction ports are not compared"]
    lappend failures "$name: $direction port not compared"
  }
  dict for {key table} $arcs {
    lappend rows [list $name $key - - - "FAIL, model arc not compared"]
    lappend failures "$name: model arc $key not compared"
  }
}

# insertion delay over the clock pins of registers and macros, against the latency file
set edge_times [dict create rise [ns [lindex [$clock waveform] 0]] fall [ns [lindex [$clock waveform] 1]]]
set arrivals {min {} max {}}
foreach pin [all_registers -clock_pins] {
  foreach side {min max} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        dict lappend arrivals $side [expr {$arrival - [dict get $edge_times $edge]}]
      }
    }
  }
}
if {![llength [dict get $arrivals min]]} { error "no clock arrival at any register" }
compare clk [list insertion min] $model_insertion_min [tcl::mathfunc::min {*}[dict get $arrivals min]]
compare clk [list insertion max] $model_insertion_max [tcl::mathfunc::max {*}[dict get $arrivals max]]

# report
set columns "%-16s %-20s %10s %10s %10s  %s"
puts "\n$top $corner: model $model, netlist $netlist, parasitics $spef"
puts [format "outputs at %.3f pF besides the pin's own capacitance, ideal input and clock slews" $output_load]
puts [format "tolerance %.0f ps or %.0f%% of the flat value, whichever is larger\n" [expr {1000 * $tolerance}] [expr {100 * $tolerance_share}]]
puts [format $columns port arc model flat difference result]
puts [format $columns "" "" (ns) (ns) (ps) ""]
foreach row $rows { puts [format $columns {*}$row] }

puts "\nworst difference by arc"
set overall {0 - - 0}
dict for {kind entry} $worst {
  lassign $entry difference port arc limit
  puts [format "  %-14s %7.1f ps at %s %s (limit %.1f ps)" $kind [expr {1000 * $difference}] $port $arc [expr {1000 * $limit}]]
  if {abs($difference) >= abs([lindex $overall 0])} { set overall $entry }
}
lassign $overall difference port arc limit
puts [format "worst difference %.1f ps at %s %s (limit %.1f ps)" [expr {1000 * $difference}] $port $arc [expr {1000 * $limit}]]
puts [format "model clock-to-output is the late arrival, the early one is up to %.1f ps shorter (%s)" \
  [expr {1000 * [lindex $spread 0]}] [lindex $spread 1]]
if {[llength $failures]} {
  puts "\n[llength $failures] of [llength $rows] rows fail:"
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  if {[llength $failures] > 20} { puts "  ([expr {[llength $failures] - 20}] more)" }
  puts "$top $corner views: FAIL"
  exit 1
}
puts "\n$compared arcs compared in [llength $rows] rows, $top $corner views: pass"
