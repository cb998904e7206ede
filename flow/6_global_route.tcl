# Stage 6: global routing on M2 to M7

source flow/common.tcl
load_stage $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_layout
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/6_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold 6_global_route
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
write_stage 6_global_route
