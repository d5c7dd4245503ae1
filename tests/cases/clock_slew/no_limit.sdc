# the engine's clock with no clock-path slew limit
create_clock -name clk -period 8.695 [get_ports clk]
