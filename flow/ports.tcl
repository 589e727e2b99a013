# Every signal port gets a buffer of its own beside its pin, unless a buffer or delay cell alone
# already meets it there
proc buffer_ports_alone {buffer clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffers {}
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} { lappend buffers $iterm }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [ord::dbu_to_microns $pin_x]
    set y [ord::dbu_to_microns $pin_y]
    # a lone buffer counts only beside the pin: repair had left one 1,050 um from scan_out[0]
    set near 0
    if {[llength $buffers] == 1} {
      lassign [[lindex $buffers 0] getAvgXY] found buffer_x buffer_y
      set near [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) <= [ord::microns_to_dbu 25.0]}]
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {![llength $loads] || ([llength $loads] == 1 && $near)} continue
      set where [list -load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
    } else {
      if {![llength $drivers] || [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
      # outputs of one signal (three AXI read data bits at the top) get a buffer each
      if {[llength [$net getBTerms]] > 1} {
        split_port $bterm $buffer $pin_x $pin_y port_buffer_$count
        incr count
        continue
      }
      if {$near && ![llength $loads]} continue
      set where [list -net [get_nets [$net getName]]]
    }
    insert_buffer -buffer_cell $buffer {*}$where -location [list $x $y] -buffer_name port_buffer_$count \
      -net_name port_net_$count
    if {[$bterm getIoType] eq "OUTPUT"} { move_internal_loads $bterm }
    incr count
  }
  return $count
}

# An output port's buffer drives the port alone: the internal loads that insert_buffer moved behind
# it (scan inputs, the output register's hold loop) go back to the buffer's input, so that the port's
# budget and the timing models describe the pin alone.
proc move_internal_loads {bterm} {
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "port [$bterm getName]: no driver after buffering" }
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
}

proc split_port {bterm buffer x y name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set port_net [expr {[$block findNet [$bterm getName]] eq "NULL" ? [odb::dbNet_create $block [$bterm getName]] : [odb::dbNet_create $block ${name}_port]}]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
}
