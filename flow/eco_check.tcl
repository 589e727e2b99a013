# Fill is drawn on a snapshot of the layout as the fill stage will draw it on the final one, so that
# the repair and its check read the capacitance that fill adds (run fill-1: up to 0.43 ns on the
# partition's weakest paths).
proc snapshot_fill {name} {
  global build_dir level flow_dir
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set base $build_dir/reports/$name
  write_def $base.def
  exec $python $flow_dir/fill.py $level [file dirname $build_dir] $base.def \
    $base.fill.def $base.fill.gds >@ stdout 2>@ stderr
  file delete $base.def $base.fill.gds
  return $base.fill.def
}

# Extraction runs in a session of its own, because it reorders the wires it reads and drops the
# router's minimum-area patches, which detailed routing in this session could not read back
# (DRT-1010). Setup is read with the fill and hold without it, since grounded fill is the upper bound
# of the capacitance and no fill the lower one (run partition-8: hold at the fast corner +0.013 ns
# with fill, -0.025 ns at sign-off, which sees none). The result is {database spef bare_spef}.
proc extract_snapshot {name} {
  global build_dir flow_dir
  file mkdir $build_dir/reports
  set base $build_dir/reports/$name
  write_db $base.odb
  set fill [snapshot_fill $name]
  exec env EXTRACT_DB=$base.odb EXTRACT_SPEF=$base.spef EXTRACT_FILL=$fill openroad -no_init -exit $flow_dir/extract.tcl \
    >@ stdout 2>@ stderr
  exec env EXTRACT_DB=$base.odb EXTRACT_SPEF=${base}_bare.spef openroad -no_init -exit $flow_dir/extract.tcl \
    >@ stdout 2>@ stderr
  return [list $base.odb $base.spef ${base}_bare.spef]
}

# Timing in each mode at the slow and fast corners, one session for each, written to a file of lines
# {kind mode corner check endpoint value}
set eco_modes {func shift bist}
proc stage_timing {database spef bare_spef out} {
  global flow_dir eco_modes
  set lines {}
  foreach mode $eco_modes {
    foreach corner {slow fast} {
      set part $out.$mode.$corner
      exec env TIMING_DB=$database TIMING_SPEF=$spef TIMING_BARE_SPEF=$bare_spef TIMING_MODE=$mode \
        TIMING_CORNER=$corner TIMING_OUT=$part openroad -no_init -exit $flow_dir/eco_timing.tcl >@ stdout 2>@ stderr
      set stream [open $part]
      lappend lines {*}[split [string trim [read $stream]] \n]
      close $stream
      file delete $part
    }
  }
  set stream [open $out w]
  puts $stream [join $lines \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines {}]
}

# A stage fails on an endpoint that violates after it and did not before it, and on one that violated
# before it and lost more than the level's slack margin. The table of worst and total negative slack
# goes to the stage's report.
if {![info exists eco_slack_loss]} { set eco_slack_loss 0.020 }
proc closing_check {before_lines after_lines title} {
  global eco_modes eco_slack_loss
  foreach side {before after} {
    set $side [dict create]
    foreach line [set ${side}_lines] {
      if {[llength $line] != 6} { error "timing line not read: '$line'" }
      lassign $line kind mode corner check endpoint value
      dict set $side [list $kind $mode $corner $check $endpoint] $value
    }
  }
  set failures {}
  set counts [dict create]
  dict for {key slack} $after {
    lassign $key kind mode corner check endpoint
    if {$kind ne "endpoint" || $slack >= 0.0} continue
    set row [list $mode $corner $check]
    dict incr counts [list violating $row]
    set earlier [list endpoint {*}$row $endpoint]
    if {![dict exists $before $earlier] || [dict get $before $earlier] >= 0.0} {
      dict incr counts [list new $row]
      lappend failures [list new {*}$row $endpoint - $slack]
    } elseif {[dict get $before $earlier] - $slack > $eco_slack_loss + 1e-6} {
      dict incr counts [list worse $row]
      lappend failures [list worse {*}$row $endpoint [dict get $before $earlier] $slack]
    }
  }
  set format "%-6s %-6s %-6s %10s %10s %11s %11s %10s %5s %6s"
  note $title
  note [format $format mode corner check "WNS before" "WNS after" "TNS before" "TNS after" violating new worse]
  note [format $format "" "" "" (ns) (ns) (ns) (ns) after "" ""]
  foreach mode $eco_modes {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set row [list $mode $corner $check]
        set figures {}
        foreach kind {worst tns} {
          foreach side {before after} {
            set key [list $kind {*}$row -]
            if {![dict exists [set $side] $key]} { error "no $kind slack $side the stage for $row" }
            lappend figures [dict get [set $side] $key]
          }
        }
        set found [lmap kind {violating new worse} {
          expr {[dict exists $counts [list $kind $row]] ? [dict get $counts [list $kind $row]] : 0}
        }]
        note [format $format {*}$row {*}$figures {*}$found]
      }
    }
  }
  note "endpoints violating after and not before: [llength [lsearch -all -index 0 -exact $failures new]]"
  note "violating endpoints that lost more than $eco_slack_loss ns: [llength [lsearch -all -index 0 -exact $failures worse]]"
  foreach line [lrange $failures 0 19] { note "  $line" }
  return $failures
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# cells of the same master as before that legalisation moved or turned
proc moved_cells {cells_before} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
      incr moved
    }
  }
  return $moved
}

# nets on a cell that is new, resized or moved, and nets whose pins changed
proc touched_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}
