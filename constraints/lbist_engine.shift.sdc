# shift clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan flops load their scan data pins and clock gates stay open
set_case_analysis 1 [get_ports dft_scan_en]

# electrical
set_max_fanout 8 [current_design]
set_max_transition -clock_path 0.20 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {chan_out[*] dom_scan_en dom_capture_req}]
set_load 0.010 [get_ports {load_request ctl_busy res_* dft_scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 30% of the shift period
set_input_delay {*}$outside -max 6.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan outputs end the top's chains at its west edge with no register after them, so they leave the top its own port
# budget and the wire there.
set_output_delay {*}$outside -max 8.0 [get_ports {dft_scan_out[*]}]
