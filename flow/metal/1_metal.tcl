# Metal-only change of release 1.4.1 on release 1.4's final database
#
# No cell is added, removed or moved, fill included: the patch reconnects
# spare cells and the pins of the gates that take the new row offset, and
# only the nets that it touches are routed again.

source flow/common.tcl
load_stage $::env(METAL_START)
set ::clock_tree_built 1
read_constraints $sdc_layout
# The signal layers stay M2 to M7. With M6 as the top layer the router took
# every net of the routed database again, so only the touched nets' masks
# (M1 to M7 and V1 to V6 at most) can change, never V7 to M9.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental

# Edits of the patch, by exact names
proc metal_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "metal: net $name already exists"
    }
    if {[odb::dbNet_create $::block $name] eq "NULL"} {
        error "metal: cannot make net $name"
    }
}
proc metal_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "metal: no pin $inst_name/$pin or net $net_name"
    }
    # The spares and their tie nets are dont_touch since release 1.4; the
    # flags are lifted for the edit and put back after it.
    set old_net [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old_net ne "NULL"} {
        lappend held $old_net [$old_net isDoNotTouch]
    }
    foreach {object flag} $held {
        $object setDoNotTouch 0
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
}
source $::env(METAL_PATCH)

# The touched nets lose their old wires and are routed afresh
set rerouted 0
foreach name $metal_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    $net setDoNotTouch 1
}
puts "metal: [llength $metal_touched_nets] nets touched, $rerouted of them had wires"

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/7_metal_route_drc.rpt -verbose 1

# Every cell where it was, the same master and orientation
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        error "metal: $name is new"
    }
    if {[dict get $start_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_insts]} {
    error "metal: $changed cells moved or changed, [llength [$block getInsts]] cells against [dict size $start_insts]"
}
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_metal.spef
read_spef $build/7_metal.spef

# New paths: through the spare outputs into the multiplier register
set new_pins {}
foreach name $metal_new_nets {
    lappend new_pins {*}[get_pins -of_objects [get_nets $name] -filter "direction == output"]
}
set worst ""
foreach pin $new_pins {
    set path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    if {[llength $path]} {
        set slack [get_property [lindex $path 0] slack]
        puts [format "metal path through %s: setup slack %.1f ps at SS" [get_full_name $pin] $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
report_checks -through [lindex $new_pins 0] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
foreach pin $new_pins {
    set path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] && [get_property [lindex $path 0] slack] == $worst} {
        report_checks -through $pin -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout input_pins}
        break
    }
}
report_checks -through [lindex $new_pins 0] -path_delay min -corner fast
report_hold_classes 7_metal
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
if {$worst eq ""} {
    error "metal: no timed path through the new nets"
}
puts [format "metal: worst new path %.1f ps of setup at SS, budget %.1f ps" $worst $::env(METAL_SETUP_BUDGET)]
if {$worst < $::env(METAL_SETUP_BUDGET)} {
    write_db $build/7_metal_missed.odb
    error "metal: the new paths miss their setup budget at SS; the database is in 7_metal_missed.odb"
}
write_stage 7_metal 1
