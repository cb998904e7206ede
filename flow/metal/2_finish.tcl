# Finish of release 1.4.1: release 1.4's fill stays as it is

source flow/common.tcl
load_stage $build/7_metal.odb

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 8_finish 1
write_verilog $build/8_finish.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_finish.spef
