# tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_diameter 60
set clock_buffer_distance 150
set clock_wire_length 400

# Each sample bank's clock pins get a branch of their own about 0.4 ns ahead of the registers around
# the bank, which adds to the read path's margin and takes most of the hold repair off its inputs
set clock_branch_buffer sg13g2_buf_4
set clock_branch_delay 0.10
set clock_branch_radius 250.0
set clock_branch_tolerance 0.08
set sram_clock_lead 0.4

set hold_margin 0.05
set hold_modes {}

set clock_balance {}

proc clock_branch_pins {block} {
  global sram_master sram_clock_lead
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {sample_bank[^0-9]*([0-9]+)} [$inst getName] -> bank
    lappend branches bank$bank [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]] $sram_clock_lead
  }
  return $branches
}
