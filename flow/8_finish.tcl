# Stage 8: fill, final DEF and netlist

source flow/common.tcl
load_stage $build/7_eco.odb

filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 8_finish 1
write_verilog $build/8_finish.v

# parasitics of the final wires, for the own checks of skew
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_finish.spef
