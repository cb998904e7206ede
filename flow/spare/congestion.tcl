# Global routing of a finished database with the settings of stage 6, for its
# overflow alone; nothing is written back

source flow/common.tcl
load_stage $::env(CONGESTION_ODB)
set ::clock_tree_built 1
read_constraints $sdc_layout
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The router keeps a routed net's wires and guides, and then routes nothing
# and reports the markers of the last route, so both go first.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    $net clearGuides
}
puts "congestion: wires of $cleared nets removed"
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion
