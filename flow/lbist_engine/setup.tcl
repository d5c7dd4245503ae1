set design lbist_engine

# floorplan
set utilization 0.62
set die_height 485.0
set core_margin_x 4.80
set core_margin_y 3.78
set pin_margin 9.60
set inner_pin_pitch 2.40

# routing
set signal_layers Metal2-Metal4

# placement
set place_density 0.70
