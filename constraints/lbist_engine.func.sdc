# core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan flops load their data pins and clock gates follow their enables
set_case_analysis 0 [get_ports dft_scan_en]

# electrical
set_max_fanout 8 [current_design]
set_max_transition -clock_path 0.20 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {chan_out[*] dom_scan_en dom_capture_req}]
set_load 0.010 [get_ports {load_request ctl_busy res_* dft_scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# channels and domain control, outer edge, from and to the top's retiming registers
set inputs [get_ports {chan_in[*] dom_capture_ack}]
set outputs [get_ports {chan_out[*] dom_scan_en dom_capture_req}]
set_input_delay {*}$outside -max 5.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset, inner edge, from the top's reset register across the SRAM channel
set_input_delay {*}$outside -max 5.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# record load, control and results, inner edge, from and to the SRAM channel
set inputs [get_ports {load_valid load_index[*] load_data[*] ctl_start ctl_halt ctl_abort ctl_chain_length[*] ctl_patterns[*] ctl_intervals[*]}]
set outputs [get_ports {load_request ctl_busy res_*}]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan data, idle in this mode
# The outputs end the top's chains at its west edge with no register after them, so they leave the top its own port
# budget and the wire there.
set_input_delay {*}$outside -max 5.0 [get_ports {dft_scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dft_scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {dft_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dft_scan_out[*]}]
