proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift bist}} { error "MODE is $mode, expected func, shift or bist" }
if {$corner ni {slow fast}} { error "CORNER is $corner, expected slow or fast" }
# the top's sdc takes the aclk source latency of this corner
set ::env(SIGNOFF_ROLE) $corner

set build [setting BUILD build]
set report_dir [setting REPORT_DIR $build/flat_timing]
file mkdir $report_dir
set report_file $report_dir/$mode.$corner.rpt
set row_file $report_dir/$mode.$corner.row
file delete $row_file $report_dir/$mode.$corner.reset
set report [open $report_file w]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts $::report "FAIL $text"
  puts "FAIL $text"
}

# the text a command prints, and its result
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} { error "$command: $result" }
  list $result $text
}

# long listings are cut, since the first lines name the cause
proc section {title text {limit 100000}} {
  set lines [split [string trimright $text] \n]
  puts $::report "\n$title\n"
  puts $::report [join [lrange $lines 0 [expr {$limit - 1}]] \n]
  if {[llength $lines] > $limit} { puts $::report "([expr {[llength $lines] - $limit}] more lines)" }
}

# both levels, linked flat, on the kit's own Liberty of the corner
source flow/kit.tcl
foreach library [dict get $corner_libs $corner] {
  if {![file readable $library]} { error "no Liberty at $library" }
  read_liberty $library
}
set part_netlist [setting PART_NETLIST $build/bf_part/final.v]
set top_netlist [setting TOP_NETLIST $build/bf_top/final.v]
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes bf_top]} { error "bf_top does not link, see the warnings above" }

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || [get_property $instance ref_name] ne "bf_part" ||
      ![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
    fail "$name is not an instance of the bf_part netlist"
  }
}

# parasitics of the top and of each partition instance
# The top's file goes first. Read after a partition's, it replaces that partition's share of every net
# through a partition pin instead of joining it, and those drivers show as partly annotated. Read
# again, a file replaces what an earlier one annotated.
proc read_parasitics {title top_spef part_spef} {
  foreach file [list $top_spef $part_spef] {
    if {![file readable $file]} { error "no parasitics: $file" }
  }
  read_spef $top_spef
  foreach name $::partitions { read_spef -path $name $part_spef }
  lassign [capture {report_parasitic_annotation -report_unannotated}] result listing
  set counts {}
  set kind ""
  set unannotated {}
  set partial {}
  set floating 0
  foreach line [split $listing \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
      dict set counts $kind $count
    } elseif {$kind eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$kind eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      # a driver without loads (spare and clock-load cells, unused inputs) has no net to extract
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { error "no pin $name in the parasitic annotation report" }
      set loaded 0
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        if {[$pins next] ne $pin} { set loaded 1 }
      }
      $pins finish
      if {$loaded} { lappend unannotated $name } else { incr floating }
    } elseif {$line ne "" && !($kind eq "partial" && [regexp {^  \S+$} $line])} {
      error "cannot read the parasitic annotation report at '$line'"
    }
  }
  if {[dict keys $counts] ne {unannotated partial} || [dict get $counts unannotated] != [llength $unannotated] + $floating ||
      [dict get $counts partial] != [llength $partial]} {
    error "the parasitic annotation report lists other drivers than it counts"
  }
  section "parasitic annotation $title" [format "top %s\npartition %s\n%d drivers without parasitics, %d of them without loads\n%d drivers partly annotated" \
    $top_spef $part_spef [dict get $counts unannotated] $floating [llength $partial]]
  if {[llength $unannotated] || [llength $partial]} {
    section "drivers with loads and without parasitics $title" [join [concat $unannotated $partial] \n] 60
    fail "$title: [llength $unannotated] loaded drivers without parasitics and [llength $partial] partly annotated"
  }
}

# net names of a SPEF file, through its name map
proc spef_nets {file} {
  set names [dict create]
  set nets {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      lappend nets [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  close $stream
  lsort $nets
}

# NO_SPEF=1 times the netlists without wires, for netlists that have no extraction yet
set with_spef [expr {[setting NO_SPEF 0] ne "1"}]
proc corner_file {name default} {
  string map [list {{corner}} $::corner] [setting $name $default]
}
if {$with_spef} {
  # the flow's files for each corner, with the capacitance scaled as sign-off scales it
  set top_spef [corner_file TOP_SPEF $build/bf_top/final_{corner}.spef]
  set part_spef [corner_file PART_SPEF $build/bf_part/final_{corner}.spef]
  set top_bare_spef [corner_file TOP_BARE_SPEF $build/bf_top/final_bare_{corner}.spef]
  set part_bare_spef [corner_file PART_BARE_SPEF $build/bf_part/final_bare_{corner}.spef]
  foreach file [list $top_bare_spef $part_bare_spef] {
    if {![file readable $file]} { error "no parasitics: $file" }
  }
  read_parasitics "with fill" $top_spef $part_spef
} else {
  section "parasitic annotation" "none read (NO_SPEF=1)"
}

# port reference
# The sdc's port budgets count from the register nearest the mean clock arrival. The top's sign-off
# times the partitions and pixel banks by their Liberty and leaves their registers out of that mean,
# so their clock pins are held at 0 while the sdc is read and the flat session takes the same mean.
# The sourced clock arrival procedures measure only on propagated clocks, so they are told the tree
# is built.
set banks [get_cells * -filter "ref_name == $sram_master"]
set block_clock_pins [concat [get_pins [lmap name $partitions {string cat $name/clk}]] \
  [get_pins -of_objects $banks -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]]
if {[llength $block_clock_pins] != [llength $partitions] + 2 * [llength $banks] || ![llength $banks]} {
  error "expected the clock pins of [llength $partitions] partitions and of the pixel banks, found [llength $block_clock_pins]"
}

# register clock pins that a clock reaches, in the top's own logic and in the blocks
proc clocked_registers {} {
  set counts {top 0 block 0}
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} continue
    set instance [get_cells -of_objects $pin]
    set inside [expr {[lindex [split [get_full_name $pin] /] 0] in $::partitions ||
      [get_property $instance ref_name] eq $::sram_master}]
    dict incr counts [expr {$inside ? "block" : "top"}]
  }
  return $counts
}

set_case_analysis 0 $block_clock_pins
set ::clock_tree_built 1
read_sdc [setting SDC sdc/bf_top.$mode.sdc]
set_propagated_clock [all_clocks]
set measured [clocked_registers]
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {![dict exists $words -reference_pin]} { error "no register of the top's own logic is clocked by $name" }
  dict set references $name [list [get_full_name [dict get $words -reference_pin]] [mean_clock_arrival $name]]
}
unset_case_analysis $block_clock_pins
# OpenSTA keeps the drivers of the released pins in its endpoint list, as the dead ends they were while
# the pins were held. Setting and removing a gating exception on the pins rebuilds the list.
set_disable_inferred_clock_gating $block_clock_pins
unset_disable_inferred_clock_gating $block_clock_pins
set timed [clocked_registers]

set table [format "%-6s %-48s %10s %10s" clock "reference register" "top mean" "all mean"]
append table \n [format "%-6s %-48s %10s %10s" "" "" "(ns)" "(ns)"]
dict for {name reference} $references {
  lassign $reference pin mean
  append table \n [format "%-6s %-48s %10.3f %10.3f" $name $pin $mean [mean_clock_arrival $name]]
}
append table \n\n [format "registers measured: %d in the top's own logic, %d in partitions and pixel banks" \
  [dict get $measured top] [dict get $measured block]]
append table \n [format "registers timed: %d in the top's own logic, %d in partitions and pixel banks" \
  [dict get $timed top] [dict get $timed block]]
section "port reference" $table
if {[dict get $measured block] || [dict get $measured top] != [dict get $timed top]} {
  fail "the port reference is not taken over exactly the top's own registers"
}

# the reference of every port delay as read
set sdc_file $report_dir/$mode.$corner.sdc
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set used {}
foreach line [split [read $stream] \n] {
  if {[string first -reference_pin $line] < 0} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name pin]} {
    close $stream
    error "cannot read the reference pin in '$line'"
  }
  dict set used $name $pin 1
}
close $stream
foreach name [dict keys $references] {
  if {![dict exists $used $name]} { fail "no port delay of $name counts from a register" }
}
dict for {name pins} $used {
  set expected [lindex [dict get $references $name] 0]
  foreach pin [dict keys $pins] {
    if {$pin ne $expected} { fail "port delays of $name count from $pin, not from the top's reference $expected" }
  }
}

lassign [capture {check_setup -verbose}] clean text
section "check_setup" [expr {$clean ? "clean" : $text}]
if {!$clean} { fail "check_setup reports unconstrained or unclocked logic" }

# slack
set endpoints [sta::endpoint_count]
if {!$endpoints} { fail "no timing endpoints" }
proc slack_figures {check side title} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst >= 1e29} {
    fail "no $check paths"
    set worst 0
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  if {$worst < 0} { fail [format "%s slack %s %.3f ns at %d endpoints" $check $title $worst $violators] }
  list [format %.3f $worst] [format %.3f $total] $violators
}
set fill_title [expr {$with_spef ? "with fill" : "without parasitics"}]
lassign [slack_figures setup max $fill_title] setup_worst setup_total setup_violators
lassign [slack_figures hold min $fill_title] hold_worst hold_total hold_violators
lassign [capture {report_check_types -min_pulse_width -min_period -violators}] result text
if {[string trim $text] ne ""} {
  section "pulse width and period" $text 60
  fail "pulse width or period violations"
}

if {$mode eq "func"} { source scripts/crossing_skew.tcl }

set paths [setting PATHS 10]
set options "-group_path_count $paths -endpoint_path_count 1 -sort_by_slack -digits 3"
section "setup endpoints" [lindex [capture "report_checks -path_delay max $options -format end"] 1]
section "hold endpoints $fill_title" [lindex [capture "report_checks -path_delay min $options -format end"] 1]
section "worst setup paths" [lindex [capture "report_checks -path_delay max $options -fields {slew cap fanout}"] 1]
section "worst hold paths $fill_title" [lindex [capture "report_checks -path_delay min $options -fields {slew cap fanout}"] 1]
section "slew, capacitance and fanout" \
  [lindex [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators}] 1] 60

# Grounded fill is the upper bound of the fill's capacitance, and the layout without fill the lower one,
# so hold is timed again without it. The constraints are not read again, and the port delays keep the
# reference registers chosen with fill.
set bare {- - -}
if {$with_spef} {
  # A net that the files without fill lack would keep its parasitics with fill, which the annotation
  # report cannot tell, so both extractions must list the same nets.
  foreach {with_fill without_fill} [list $top_spef $top_bare_spef $part_spef $part_bare_spef] {
    set fill_nets [spef_nets $with_fill]
    set bare_nets [spef_nets $without_fill]
    if {$fill_nets ne $bare_nets} {
      set listed [dict create]
      foreach net $bare_nets { dict set listed $net 1 }
      set missing [lmap net $fill_nets { expr {[dict exists $listed $net] ? [continue] : $net} }]
      fail "$without_fill lists [llength $bare_nets] nets and $with_fill [llength $fill_nets],\
        [llength $missing] of them missing (such as [lrange $missing 0 4])"
    }
  }
  read_parasitics "without fill" $top_bare_spef $part_bare_spef
  set bare [slack_figures hold min "without fill"]
  if {$mode eq "func"} { crossing_path_report "without fill" min }
  section "hold endpoints without fill" [lindex [capture "report_checks -path_delay min $options -format end"] 1]
  section "worst hold paths without fill" [lindex [capture "report_checks -path_delay min $options -fields {slew cap fanout}"] 1]
}
lassign $bare bare_worst bare_total bare_violators

# reset paths into the other clock
# The timer leaves clear and preset arcs out unless told. With them timed, each synchronizer may reach
# the other clock's registers only through data pins, on paths that meet timing. Test mode bypasses
# both synchronizers, so in shift they must reach nothing.
set sta_preset_clear_arcs_enabled 1
set clear_pins [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]]
if {![llength $clear_pins]} { fail "no clear or preset pins found" }
set reset_table [format "%-28s %-6s %6s %10s %10s %8s %8s" synchronizer "into" paths "setup" "hold" cleared "via pin"]
set reset_rows {}
foreach {synchronizer other} {u_core_reset.u_sync_stage2 aclk u_axi_reset.u_sync_stage2 clk} {
  set launch [get_pins -quiet $synchronizer/CLK]
  if {![llength $launch]} { error "no synchronizer flop $synchronizer" }
  set search "-from $launch -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint"
  set cleared [llength [find_timing_paths {*}$search -through $clear_pins -path_delay max]]
  set into [llength [find_timing_paths {*}$search -through $clear_pins -to [get_clocks $other] -path_delay max]]
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths {*}$search -to [get_clocks $other] -path_delay $side]
    set worst ""
    foreach path_end $ends {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend figures [llength $ends] [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
  }
  lassign $figures setup_paths setup_reset hold_paths hold_reset
  append reset_table \n [format "%-28s %-6s %6d %10s %10s %8d %8d" $synchronizer $other $setup_paths $setup_reset $hold_reset $cleared $into]
  lappend reset_rows [list $mode $corner $synchronizer $other $setup_paths $setup_reset $hold_reset $cleared $into]
  if {$mode eq "shift"} {
    if {$setup_paths || $cleared} { fail "$synchronizer reaches registers in shift, where test mode bypasses it" }
    continue
  }
  if {!$cleared} { fail "no path from $synchronizer through a clear or preset pin: the arcs are not timed" }
  if {$into} { fail "$into paths from $synchronizer pass a clear or preset pin into $other registers" }
  foreach worst [list $setup_reset $hold_reset] {
    if {$worst ne "-" && $worst < 0} { fail "a path from $synchronizer into $other registers misses by $worst ns" }
  }
}
section "reset paths into the other clock (slack in ns, clear and preset arcs timed)" $reset_table
set stream [open $report_dir/$mode.$corner.reset w]
puts $stream [join $reset_rows \n]
close $stream
set sta_preset_clear_arcs_enabled 0

set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
set row [list $mode $corner $setup_worst $setup_total $hold_worst $hold_total $bare_worst $bare_total $endpoints \
  $setup_violators $hold_violators $bare_violators [expr {$with_spef ? "spef" : "none"}] $verdict]
section "summary" $row
close $report
set stream [open $row_file w]
puts $stream $row
close $stream

puts "$mode $corner: $row"
if {[llength $failures]} {
  puts "[llength $failures] flat timing checks failed in $mode at $corner, see $report_file"
  exit 1
}
