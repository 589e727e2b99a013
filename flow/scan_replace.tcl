source [file join [file dirname [info script]] open.tcl]

# Flops are swapped for their scan twins here, before the power grid, because the kit's cells cannot be
# swapped once pdngen has run. The chains are stitched by location after global placement.
open_checkpoint 3_macros
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $master_name]]
  if {$twin eq "NULL"} { error "no master [dict get $scan_twins $master_name]" }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  # a fenced register stays in its fence
  if {$group ne "NULL"} { $group addInst $scan_inst }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

begin_report scan_replace
note "$swapped flops swapped for scan flops"
note "[llength $kept] flops kept off the chains: [lsort $kept]"
if {$swapped == 0} { error "no flop was swapped" }

save_checkpoint 4_scan
