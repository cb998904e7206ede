# Shared loading for the layout stages

source flow/settings.tcl
foreach name {build netlist threads} {
    if {[info exists ::env(FLOW_[string toupper $name])]} {
        set $name $::env(FLOW_[string toupper $name])
    }
}
file mkdir $build
set_thread_count $threads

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

proc write_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} {
        write_def $::build/$name.def
    }
}
