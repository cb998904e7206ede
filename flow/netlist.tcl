# Netlist of one layout stage

source flow/common.tcl
set stage $::env(NETLIST_STAGE)
load_stage $build/$stage.odb
write_verilog $build/$stage.v
