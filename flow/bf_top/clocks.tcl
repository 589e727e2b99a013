# tree
set clock_root_buffer sg13g2_buf_16
# clk's registers below the partitions (the I/O strip, the pixel collars and the spine's foot) get a
# tree of their own
set clock_split clk
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_diameter 60
set clock_buffer_distance 150
set clock_wire_length 400

# Each pixel bank's clock pins get a branch about 0.4 ns ahead of the registers around the bank. Each
# partition's clock pin gets a branch that leads the top's registers at its pin window by the
# partition's own insertion delay, as its slow-corner view gives it, so that the registers on both
# sides of the boundary are clocked together.
set clock_branch_buffer sg13g2_buf_8
set clock_branch_delay 0.15
set clock_branch_radius 250.0
set clock_branch_tolerance 0.08
set sram_clock_lead 0.4

# The strip's output registers east of bank 2 were clocked 0.8 ns after the mean of the registers on
# port paths, behind a 2 mm leaf wire that the tree ran from the spine (run top-13, sign-off's limit
# 0.5 ns). Those more than 0.25 ns late get branches tapped at the mean, and no tap takes a ninth load.
set port_skew_balance {clk 0.25}
set clock_tap_fanout 8
set clock_tap_trials 6

set hold_margin 0.05
set hold_modes {shift}

# The aclk tree is delayed at its port until its registers, with the divider's offset that the
# constraints give as source latency, are clocked with the clk registers they exchange data with.
set clock_balance {aclk clk}
set clock_balance_buffer sg13g2_buf_2
set clock_balance_tolerance 0.05
set clock_balance_limit 30

proc clock_branch_pins {block} {
  global sram_master sram_clock_lead partition partition_dir
  set stream [open $partition_dir/${partition}_slow.latency]
  lassign [gets $stream] - latency_min - latency_max
  close $stream
  # The partitions' branches tap the tree near its root, and their load makes every later arrival
  # later, so they are built first and the pixel banks' leads are measured after them (run top-9: the
  # banks' 0.4 ns lead was gone once the partitions' branches were added).
  set partitions {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
      regexp {pixel_sram[^0-9]*([0-9]+)} [$inst getName] -> bank
      lappend banks pixel_bank$bank [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]] $sram_clock_lead
    } elseif {$master eq $partition} {
      lappend partitions [$inst getName] [list [$inst findITerm clk]] $latency_max
    }
  }
  return [concat $partitions $banks]
}
