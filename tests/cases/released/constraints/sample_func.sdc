source constraints/sample_clocks.sdc
set_input_delay 0.1 -clock clk [all_inputs]
