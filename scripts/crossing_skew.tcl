# Clock skew at the crossing between each partition and the top: the mean clock arrival at the
# partition's registers that its functional pins reach, less the mean at the top's registers that
# reach those pins. Sourced by flat_timing.tcl in the functional mode, with the design linked and
# timed. Adds its sections to the report, and a failure beyond the bound.
set crossing_bound 0.25
set crossing_pins {ld_* ps_* cmd_* cfg_* win_ovf bist_*}

proc register_clock_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { return {} }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
}

set crossing_lines {}
foreach name $partitions {
  set inputs {}
  set outputs {}
  foreach pattern $crossing_pins {
    foreach pin [get_pins -quiet $name/$pattern] {
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    fail "crossing: no functional pins found on $name"
    continue
  }
  set inside [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  set outside [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
  set inside [lsearch -all -inline -glob [lmap pin $inside { get_full_name $pin }] $name/*]
  set outside [lsearch -all -inline -not -glob [lmap pin $outside { get_full_name $pin }] $name/*]
  set inside_mean [register_clock_mean [lmap pin $inside { get_pins $pin }]]
  set outside_mean [register_clock_mean [lmap pin [lsearch -all -inline -not -regexp $outside {^[^/]+$}] { get_pins $pin }]]
  if {![llength $inside_mean] || ![llength $outside_mean]} {
    fail "crossing: no clocked registers at the pins of $name"
    continue
  }
  lassign $inside_mean inside_arrival inside_count
  lassign $outside_mean outside_arrival outside_count
  set skew [expr {$inside_arrival - $outside_arrival}]
  lappend crossing_lines [format "%-8s %8.3f %6d %8.3f %6d %8.3f" $name $inside_arrival $inside_count \
    $outside_arrival $outside_count $skew]
  if {abs($skew) > $crossing_bound} {
    fail [format "crossing: %s registers %.3f ns from the top's at %s, bound %.2f ns" $name $skew $corner $crossing_bound]
  }
}
section "crossing skew (ns): partition registers at the pins less the top registers at them" \
  [join [linsert $crossing_lines 0 [format "%-8s %8s %6s %8s %6s %8s" partition inside count top count skew]] \n]

# Every register-to-register path through a functional pin, up to ten for each capture pin, with its
# clock skew as its check sees it: the capture clock's arrival less the launch clock's, with the common
# clock path credited. OpenSTA gives the capture clock's delay and the check's required time, so the
# credit is what is left of the required time once the capture clock, the uncertainty, the library
# margin and whole periods of the capture clock are taken off it. The uncertainty is read from the
# constraints as written above.
set crossing_groups {ps_* {ps_*} ld_* {ld_*} other {cmd_* cfg_* win_ovf bist_*}}
set uncertainty {}
set stream [open $sdc_file]
foreach line [split [read $stream] \n] {
  if {![string match set_clock_uncertainty* $line]} continue
  if {![regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $line -> check value name]} {
    close $stream
    error "cannot read the uncertainty in '$line'"
  }
  dict set uncertainty $name $check $value
}
close $stream

# A pin's arrival, read while the path ends are in use, deletes them, so the launch clock pins are
# collected first and their arrivals read after.
proc crossing_path_skews {pins side} {
  set paths {}
  set left_out 0
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 10 -unique_paths_to_endpoint]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {![$end is_check] || [$end check_role] ni {setup hold recovery removal} || ![regexp {/} [get_full_name $start]]} {
      incr left_out
      continue
    }
    set key "[get_full_name $start] [get_full_name [get_property $end endpoint]]"
    if {[dict exists $paths $key]} continue
    set chain [[$end path] pins]
    set index [lsearch -exact $chain $start]
    if {$index < 0 || $index + 1 >= [llength $chain]} { error "no launch clock pin on the path from $key" }
    set clock [get_name [get_property $end endpoint_clock]]
    if {![dict exists $::uncertainty $clock $check]} { error "no $check uncertainty on $clock in the constraints" }
    set margin [expr {[sta::time_sta_ui [$end margin]] + [dict get $::uncertainty $clock $check]}]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set period [get_property [get_property $end endpoint_clock] period]
    if {$side eq "max"} {
      set rest [expr {$required - $capture + $margin}]
      set credit [expr {$rest - $period * round($rest / $period)}]
    } else {
      set rest [expr {$required - $capture - $margin}]
      set credit [expr {$period * round($rest / $period) - $rest}]
    }
    if {$credit < -0.001} { error [format "reconvergence credit %.4f ns on the path from %s" $credit $key] }
    dict set paths $key [list [get_full_name [lindex $chain $index+1]] $capture $credit [get_property $end slack]]
  }
  set skews {}
  dict for {key path} $paths {
    lassign $path launch_pin capture_delay credit slack
    set launch [get_property [get_pins $launch_pin] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $launch]} { error "no launch clock arrival on the path from $key" }
    lappend skews [list [expr {$side eq "max" ? $capture_delay + $credit - $launch : $capture_delay - $credit - $launch}] \
      $slack $credit]
  }
  list $skews $left_out
}

proc crossing_statistics {label paths} {
  if {![llength $paths]} { return [format "%-18s %5d" $label 0] }
  set skews [lmap path $paths { lindex $path 0 }]
  set slacks [lmap path $paths { lindex $path 1 }]
  format "%-18s %5d %8.3f %8.3f %8.3f %8.3f" $label [llength $paths] [tcl::mathfunc::min {*}$skews] \
    [tcl::mathfunc::max {*}$skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::min {*}$slacks]
}

proc crossing_path_report {title sides} {
  set lines [list [format "%-18s %5s %8s %8s %8s %8s" "" paths "min" "max" "mean" "slack"]]
  set left_out 0
  set worst_ps {}
  set credit 0.0
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines "" "$check"
    set totals {}
    foreach name $::partitions {
      foreach {group patterns} $::crossing_groups {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $name/$pattern] }
        if {![llength $pins]} {
          fail "crossing paths: no $group pins on $name"
          continue
        }
        lassign [crossing_path_skews $pins $side] paths count
        incr left_out $count
        foreach path $paths { set credit [expr {max($credit, [lindex $path 2])}] }
        if {![llength $paths]} { fail "crossing paths: no $check path through the $group pins of $name" }
        lappend lines [crossing_statistics "$name $group" $paths]
        dict lappend totals $group {*}$paths
      }
    }
    dict for {group paths} $totals {
      lappend lines [crossing_statistics "all $group" $paths]
      if {$group eq "ps_*" && [llength $paths]} {
        lappend worst_ps [format "%s %.3f ns" $check [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 1 }]]]
      }
    }
  }
  lappend lines "" "worst slack of the ps_* paths: [join $worst_ps {, }]"
  lappend lines "paths left out (from ports, to ports or under path delays): $left_out"
  lappend lines [format "largest reconvergence credit: %.3f ns" $credit]
  section "crossing paths $title at $::corner (ns): clock skew, capture less launch with the reconvergence credit" \
    [join $lines \n]
}

crossing_path_report $fill_title {max min}
