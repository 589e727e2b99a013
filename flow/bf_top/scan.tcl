# chains by clock, stitched in snakes of this stripe height; chains 0 to 15 run through the partitions
set scan_chains {clk {16 17 18} aclk {19}}
set scan_stripe 20.0
