source [file join [file dirname [info script]] open.tcl]

# typical corner, placement parasitics, estimated activity
open_checkpoint 7_placed typical
read_constraints sdc/$top.func.sdc
set_layer_parasitics
estimate_parasitics -placement
set_power_activity -input -activity 0.25
report_power

# feed points, 8 um squares: the centre of each of the partition's TopMetal1 supply pins, and the
# top's six TopMetal2 taps per rail
set block [ord::get_db_block]
set source_layer [expr {$level eq "bf_part" ? "TopMetal1" : "TopMetal2"}]
set source_size 8.0
set supply_volts 1.2
foreach net {VDD VSS} {
  set sources $build_dir/ir_$net.vsrc
  set stream [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $source_layer} continue
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $stream "$x,$y,$source_size,[expr {$net eq "VDD" ? $supply_volts : 0.0}]"
      }
    }
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  analyze_power_grid -net $net -vsrc $sources
}
