# Ports in scan shift

# Shift holds scan_en and test_mode high for the whole test.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# tester budget on the core clock
set core_inputs [get_ports {rst_core_n feat_valid feat_data[*] feat_hdr[*] flow_ready scan_in[*]} -filter "name != scan_in\[15\]"]
set core_outputs [get_ports {feat_ready flow_valid flow_data[*] flow_level[*] flow_sof flow_eol status_err[*] scan_out[*]} -filter "name != scan_out\[15\]"]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# tester budget on the fabric clock
set fab_inputs [get_ports {rst_fab_n gyro_valid gyro_data[*] scan_in[15]}]
set_input_delay {*}$fab_outside -max 2000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]
