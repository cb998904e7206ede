# ECO stage 2: repair on the extracted parasitics of the patched layout
#
# Cells of the start keep their size and place, so only the patch's cells
# and new buffers take part.

source flow/common.tcl
load_stage $build/eco_1_patch.odb
set ::clock_tree_built 1
read_constraints $sdc_layout
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set eco_cells [dict create]
set cells_file [open $build/eco_cells.txt]
foreach name [split [string trim [read $cells_file]] "\n"] {
    dict set eco_cells $name 1
}
close $cells_file

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

lassign [split $signal_layers -] bottom_layer top_layer
set extract [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
extract_parasitics {*}$extract
write_spef $build/eco_1_patch.spef
read_spef $build/eco_1_patch.spef
report_hold_classes eco_1_patch $eco_hold_margin
report_worst_slack -max
report_worst_slack -min

unset_dont_use $hold_cells
if {![llength [info procs routed_repair]]} {
    error "no routed_repair procedure: FLOW_HOOKS must name the layout tool's hooks"
}
routed_repair $extract $route_args
set_dont_use $hold_cells

foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

extract_parasitics {*}$extract
write_spef $build/eco_2_repair.spef
read_spef $build/eco_2_repair.spef
report_hold_classes eco_2_repair $eco_hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
report_design_area
write_stage eco_2_repair 1
