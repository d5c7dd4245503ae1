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

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_fanout 8
set clock_max_skew 0.15

# The aim sits under the constraints' clock-path limit of 0.20 ns, since the built tree came out about 10% over its
# aim at the slow corner. Leaves are then sized by the fanout limit, not by the slew.
set clock_max_slew 0.165

# repair after the tree
set hold_margin 0.05

# global route: Metal2 is kept clear for pin access, and with no Metal5 for signals Metal3 is the only
# horizontal layer, so it keeps most of its tracks
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 20

# finish: plain fill cells only, since the kit's decap cells break its rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
