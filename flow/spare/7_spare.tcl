# Release 1.4 spare stage: spare-cell groups in the free sites of release
# 1.3's routed database, after its post-route repair and before fill
#
# Every cell of release 1.3 keeps its place and size. Each group of the plan
# (SPARE_PLAN, written by scripts/spare_plan.py) gets a tie-high and a tie-low
# cell and its spares, all placed at the group's centre and legalised with
# every other cell locked; each spare input goes to one of the group's two tie
# nets, outputs stay open. The new nets are routed incrementally. The stage
# then reports timing on the layout tool's extraction, as release 1.3's
# post-route repair did, and repairs nothing: a miss that sign-off's
# parasitics show is mended at its cause here, by a step of its own.

source flow/common.tcl
load_stage $::env(SPARE_START)
set ::clock_tree_built 1
read_constraints $sdc_layout
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set start_count [dict size $start_insts]
if {[llength [lsearch -all -inline -glob [dict keys $start_insts] spare_*]]} {
    error "the start database already holds spare_* cells"
}

global_route -start_incremental

set groups [dict create]
set new_insts {}
proc spare_inst {name master x y} {
    set master_cell [$::db findMaster $master]
    if {$master_cell eq "NULL"} {
        error "spare: no master $master"
    }
    set inst [odb::dbInst_create $::block $master_cell $name]
    if {$inst eq "NULL"} {
        error "spare: cannot make $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    return $inst
}
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare: [$inst getName] has no output"
}
# A group: its two tie cells and their nets
proc spare_group {name x y how} {
    foreach level {hi lo} master [list $::spare_tie_hi $::spare_tie_lo] {
        set tie [spare_inst ${name}_tie$level $master $x $y]
        set net [odb::dbNet_create $::block ${name}_$level]
        if {$net eq "NULL"} {
            error "spare: cannot make net ${name}_$level"
        }
        [spare_output $tie] connect $net
        dict set ::groups $name $level $net
    }
    dict set ::groups $name at [list $x $y $how]
}
# A spare: every signal input on the group's tie net of the given level
proc spare_cell {group name master level} {
    lassign [dict get $::groups $group at] x y
    set inst [spare_inst $name $master $x $y]
    set net [dict get $::groups $group $level]
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
            $iterm connect $net
            incr inputs
        }
    }
    if {!$inputs} {
        error "spare: $name ($master) has no input"
    }
}
set spare_tie_hi TIEHIx1_ASAP7_75t_L
set spare_tie_lo TIELOx1_ASAP7_75t_L
source $::env(SPARE_PLAN)
puts "spare: [dict size $groups] groups, [llength $new_insts] cells"

# Spares and their tie nets are left alone by any later repair.
foreach inst $new_insts {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

# Only the new cells may move while they are legalised. The detailed placer
# reads no soft blockage and no halo, so the pin-edge strips, the channels
# and the macro halos stand as hard blockages meanwhile.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set held {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend held [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
puts "spare: [llength $held] blockages held hard while the spares are legalised"
detailed_placement
foreach blockage $held {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        $inst setPlacementStatus [lindex [dict get $start_insts $name] 0]
    }
}
check_placement
global_connect

# No cell of the start may have moved or changed.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        lassign [dict get $start_insts $name] status location master
        if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
            incr changed
        }
    }
}
if {$changed || [llength [$block getInsts]] != $start_count + [llength $new_insts]} {
    error "spare: $changed cells of the start moved or changed"
}

# Displacement of each spare from its group's centre
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
    set group [join [lrange [split [$inst getName] _] 0 2] _]
    lassign [dict get $groups $group at] x y
    lassign [$inst getLocation] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
puts [format "spare: farthest cell %.2f um from its group's centre (%s)" $farthest $farthest_name]

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/7_spare_route_drc.rpt -verbose 1

set cells_file [open $build/spare_cells.txt w]
foreach inst $new_insts {
    puts $cells_file [$inst getName]
}
close $cells_file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_spare.spef
read_spef $build/7_spare.spef
report_hold_classes 7_spare $eco_hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns
report_worst_slack -min
report_design_area
write_stage 7_spare 1
