create_clock -name clk -period 1.0 [get_ports clk]
