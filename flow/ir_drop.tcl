# Static drop of both rails from the bump pads, on a placed stage; IR_STAGE names it

source flow/common.tcl
load_stage $build/$::env(IR_STAGE).odb
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Every input toggles at a fifth of the clocks, a busy load for the grid.
set_power_activity -input -activity 0.2
report_power -corner slow

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $build/bumps_$net.vsrc -voltage_file $build/ir_$net.csv
}
