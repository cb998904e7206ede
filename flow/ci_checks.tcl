# Checks of the placed design for continuous integration; CHECK_MODE names the SDC mode

source flow/common.tcl
set mode $::env(CHECK_MODE)
load_stage $build/4_place.odb
set block [ord::get_db_block]
set faults {}

# An SDC query that matches nothing stops the read here.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::ci_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_constraints [set sdc_$mode]} message]} {
    lappend faults "SDC of $mode: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::ci_$query ::$query
}

# unconstrained endpoints and unclocked registers, in the sign-off modes
if {$mode ne "layout"} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $build/ci_setup_$mode.txt
    set setup_report [string trim [read [open $build/ci_setup_$mode.txt]]]
    if {$setup_report ne ""} {
        lappend faults "check_setup in $mode:\n$setup_report"
    }
}

# macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
    lappend faults "no macro found"
}

# supplies: every supply pin on its net, and each net one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$iterm getName /] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in the placed design ($mode)"
}
puts "ci checks ($mode): constraints, macros and supplies clean"
