# shift clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# monitor clock, a quarter of the shift clock since the divider flops stay off the chains
# Defined at the monitor's clock pin, the one clock load of the divider's high bit, because a generated clock on the
# divider flop's own output stops the tree builder.
create_generated_clock -name mon_clk -source [get_ports clk] -divide_by 4 [get_pins u_monitor/clk]
set_clock_uncertainty -setup 0.26 [get_clocks mon_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mon_clk]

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
set_load 0.020 [get_ports {dom*_chan_out[*] dom*_scan_en dom*_capture_req}]
set_load 0.010 [get_ports {cfg_ready rsp_valid rsp_last rsp_data[*] dft_scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 30% of the shift period, but the acknowledge
set ports_in [get_ports {dom*_chan_in[*] cfg_valid cfg_last cfg_data[*] rsp_ready rst_n dft_scan_en dft_scan_in[*]}]
set_input_delay {*}$outside -max 6.0 $ports_in
set_input_delay {*}$outside -min 0.0 $ports_in
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# capture acknowledge
# It comes from the domain's clock controller on a clock unrelated to clk and enters a two-stage synchronizer. The zero
# port delay only starts the path: the wire to the first stage is bounded to leave that stage most of a cycle to settle,
# and hold is not checked. The delay is given against the clock's source, not the registers' mean arrival, because
# the bound leaves clock latency out and would otherwise count the tree's whole insertion delay against the wire.
set_input_delay -clock clk 0.0 [get_ports {dom*_capture_ack}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {dom*_capture_ack}]
set_false_path -hold -from [get_ports {dom*_capture_ack}]
