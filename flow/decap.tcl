# Decap fills the row gaps before detailed routing, where its supply shapes are routed round, widest
# cell first; what is left of a gap gets plain filler after routing. filler_placement cannot leave a
# remainder, so the gaps are filled here.
proc fill_decap {} {
  global decap_cells decap_keep_sites site_width row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set decap_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
    [lmap name $decap_cells { $db findMaster $name }]]
  # each gap keeps a few sites free for antenna diodes and later repairs
  set decap_keep [expr {$decap_keep_sites * [ord::microns_to_dbu $site_width]}]
  set occupied [dict create]
  set covers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    # macros and tall cells cover every row they cross
    if {[$box getDY] > [ord::microns_to_dbu [expr {$row_height + 0.01}]]} { lappend covers $box }
  }
  # A fence keeps its free sites for its own cells: decap there is no member, so legalisation moves it
  # out, and a resized member found no room beside it (DPL-0017).
  foreach region [$block getRegions] {
    lappend covers {*}[$region getBoundaries]
  }
  foreach box $covers {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set decap_count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set spans [list [list [$row_box xMax] [$row_box xMax]]]
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 1] > [$row_box xMin] && [lindex $span 0] < [$row_box xMax]} { lappend spans $span }
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set x [$row_box xMin]
    foreach span $spans {
      lassign $span start end
      while {1} {
        set placed 0
        foreach master $decap_masters {
          if {$x + [$master getWidth] + $decap_keep <= $start} {
            set inst [odb::dbInst_create $block $master DECAP_$decap_count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr decap_count
            set x [expr {$x + [$master getWidth]}]
            set placed 1
            break
          }
        }
        if {!$placed} break
      }
      set x [expr {max($x, $end)}]
    }
  }
  global_connect
  return $decap_count
}
