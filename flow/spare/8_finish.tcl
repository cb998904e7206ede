# Release 1.4 stage 8: release 1.3's finish (flow/8_finish.tcl) on the spare
# stage's database: fill, final DEF and netlist, and the final parasitics for
# the own checks of skew

source flow/common.tcl
load_stage $build/7_spare.odb

filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 8_finish 1
write_verilog $build/8_finish.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_finish.spef
