# chains by clock, stitched in snakes of this stripe height
set scan_chains {clk {0 1 2 3}}
set scan_stripe 20.0
