# Shared loading for the layout stages

source flow/settings.tcl
# A release with constraints of its own names them in FLOW_SDC_LAYOUT,
# FLOW_SDC_FUNC and FLOW_SDC_SHIFT.
foreach name {build netlist threads sdc_layout sdc_func sdc_shift} {
    if {[info exists ::env(FLOW_[string toupper $name])]} {
        set $name $::env(FLOW_[string toupper $name])
    }
}
file mkdir $build
set_thread_count $threads

# Options and commands of the layout tool beyond OpenROAD's, if it has any
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc load_libraries {} {
    global tech_lef cell_lefs macro_lefs corner_names corner_tags lib_groups lib_vts platform macro_masters
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$corner_names
    foreach {corner tag} $corner_tags {
        foreach vt $lib_vts {
            foreach group $lib_groups {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc load_stage {odb} {
    load_libraries
    read_db $odb
}

proc read_constraints {sdc} {
    read_sdc $sdc
    source $::platform/setRC.tcl
    foreach {layer resistance} $::m8_m9_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    # The platform prices clock wires at 51 ohm/um, almost three times what
    # the tree's M5 trunks have, which made the estimated skew twice the real.
    set_wire_rc -clock -layer $::cts_wire_layer
}

# Hold repair with the kit's delay cells, which are barred everywhere else.
proc repair_hold {tag} {
    report_hold_classes $tag $::hold_margin
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
    set_dont_use $::hold_cells
}

proc write_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} {
        write_def $::build/$name.def
    }
}

# Hold misses by class, from the end and start of each failing path: scan
# shift (a scan input), SRAM inputs, SRAM outputs, ports, and functional paths
# between registers. Printed before each hold repair, so the log says where
# the hold cells go.
proc report_hold_classes {tag {margin 0}} {
    set counts [dict create]
    foreach class {scan_shift sram_input sram_output port functional} {
        dict set counts $class [list 0 0.0]
    }
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set slack [get_property $path_end slack]
        set end_name [get_full_name $end]
        if {[get_property $end is_port]} {
            set class port
        } elseif {[string match */SI $end_name]} {
            set class scan_shift
        } elseif {[string match fakeram* [get_property [get_cells -of_objects $end] ref_name]]} {
            set class sram_input
        } elseif {[get_property $start is_port]} {
            set class port
        } elseif {[string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} {
            set class sram_output
        } else {
            set class functional
        }
        lassign [dict get $counts $class] count total
        dict set counts $class [list [incr count] [expr {$total + $slack - $margin}]]
    }
    dict for {class entry} $counts {
        lassign $entry count total
        puts [format "hold classes %s: %-11s %6d ends, %10.1f ps short in all" $tag $class $count [expr {-$total}]]
    }
}
