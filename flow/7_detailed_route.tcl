# Stage 7: detailed routing

source flow/common.tcl
load_stage $build/6_global_route.odb
set ::clock_tree_built 1
read_constraints $sdc_layout

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/7_route_drc.rpt -verbose 1

write_stage 7_detailed_route 1
