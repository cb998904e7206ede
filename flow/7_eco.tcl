# Stage 7 ECO: repair on extracted parasitics of the routed layout
#
# Detailed routing lengthens nets that the estimates took straight, above all
# those led round the keep-out and the macros. Here the routed wires are
# extracted with the kit's rules, and slew, capacitance and fanout are repaired
# first, then setup and hold; each round routes its changes incrementally and
# is extracted again, and a round that makes things worse is undone.

source flow/common.tcl
load_stage $build/7_detailed_route.odb
set ::clock_tree_built 1
read_constraints $sdc_layout
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
set extract [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract
puts "before the ECO:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_hold_classes 7_eco $hold_margin

unset_dont_use $hold_cells
repair_routed_timing -extract_args $extract -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args -hold_missed_only \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $hold_cells

extract_parasitics {*}$extract
puts "after the ECO:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
report_design_area
write_stage 7_eco 1
