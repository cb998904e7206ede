# Ports in functional mode

# scan_en and test_mode are held low in functional operation. Synthesis and
# layout leave both free and untimed, so that repair also sees the shift paths
# and buffers the two nets, which reach every scan flop and clock gate.
if {![info exists scan_enable_free] || !$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# feature stream, west edge
set feature_inputs [get_ports {feat_valid feat_data[*] feat_hdr[*]}]
set_input_delay {*}$core_outside -max 400 $feature_inputs
set_input_delay {*}$core_outside -min 0 $feature_inputs
set_output_delay {*}$core_outside -max 400 [get_ports feat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports feat_ready]

# flow stream and status, east edge
set flow_outputs [get_ports {flow_valid flow_data[*] flow_level[*] flow_sof flow_eol status_err[*]}]
set_input_delay {*}$core_outside -max 445 [get_ports flow_ready]
set_input_delay {*}$core_outside -min 0 [get_ports flow_ready]
set_output_delay {*}$core_outside -max 445 $flow_outputs
set_output_delay {*}$core_outside -min 0 $flow_outputs

# gyro samples, south edge
set gyro_inputs [get_ports {gyro_valid gyro_data[*]}]
set_input_delay {*}$fab_outside -max 2000 $gyro_inputs
set_input_delay {*}$fab_outside -min 0 $gyro_inputs

# Scan ports carry no function here. The core chains get the feature budget,
# and the fabric chain the tester's.
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[15\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]
