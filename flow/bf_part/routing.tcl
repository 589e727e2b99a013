# share of each layer's tracks that global routing keeps back for detailed routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# gcells of blockage added round each macro
set macro_extension 2

# timing repair on the global routes
set route_repair 1

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_keep_sites 3
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# rounds of antenna repair after detailed routing and after the ECO route
set antenna_iterations {route 5 eco 3}

# global routing's rip-up rounds, and detailed routing's last iteration
set route_congestion_iterations 50
set route_end_iteration 64

# timing repair on the extracted layout
set eco_repair 1

source [file join [file dirname [info script]] .. ports.tcl]

# each port gets a buffer beside its pin, where the top's wire arrives, ahead of global routing
proc before_global_route {} {
  puts "buffered [buffer_ports_alone sg13g2_buf_4 {clk}] ports"
  global_connect
  detailed_placement
}
