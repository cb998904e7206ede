# Stage 7 ECO: repair on the extracted parasitics of the routed layout
#
# Routing lengthens the nets that the estimates took straight, above all those
# led round the keep-out, so slew, capacitance, setup and hold are repaired
# once more on the real wires.

source flow/common.tcl
load_stage $build/7_detailed_route.odb
set ::clock_tree_built 1
read_constraints $sdc_layout
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
set extract [list -ext_model_file $platform/rcx_patterns.rules]
unset_dont_use $hold_cells
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {![llength [info procs routed_repair]]} {
    error "no routed_repair procedure: FLOW_HOOKS must name the layout tool's hooks"
}
routed_repair $extract $route_args
set_dont_use $hold_cells

extract_parasitics {*}$extract
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_hold_classes 7_eco $eco_hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
report_design_area
write_stage 7_eco 1
