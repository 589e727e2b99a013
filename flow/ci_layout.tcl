source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
open_checkpoint $stage
set block [ord::get_db_block]
set failures {}

# macros: inside the die, on the manufacturing grid, fixed, and clear of each other
set die [$block getDieArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid at ($x $y)" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $power_nets} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
set legal [expr {$stage ne "6_global"}]
foreach net $power_nets {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend failures "$net grid: $message"
  }
}

# cells, once legalised
if {$legal && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "failed: $failure" }
  error "[llength $failures] layout checks failed"
}
puts "$top $stage: [llength $macros] macros legal, supplies connected"
