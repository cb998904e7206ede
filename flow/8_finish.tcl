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
