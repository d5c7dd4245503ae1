create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_generated_clock -name mon_clk -source [get_ports clk] -divide_by 4 [get_pins u_monitor/clk]
set_clock_uncertainty -setup 0.26 [get_clocks mon_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mon_clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 1.0 [get_ports din]
set_input_delay -clock clk -min 0.5 [get_ports din]
set_output_delay -clock clk -max 1.0 [get_ports dout]
set_output_delay -clock clk -min 0.0 [get_ports dout]
