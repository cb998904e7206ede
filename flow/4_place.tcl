# Stage 4: global placement, scan stitching by location, repair and legalisation

source flow/common.tcl
load_stage $build/3_scan_swap.odb
read_constraints $sdc_layout
set_dont_use $dont_use
set block [ord::get_db_block]

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# The flop behind a data pin, through buffers and inverters.
proc source_flop {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_repeater $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $scan_clock_ports} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict set domain $inst $port
    lappend flops $inst
}

# A chain must not end on the first stage of a synchronizer, whose data comes
# from the other clock.
set first_stages {}
foreach inst $flops {
    set source [source_flop [$inst findITerm D]]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        lappend first_stages $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain climbs one half of its strip and comes down the other, so that both
# of its ends lie on the south edge with the scan ports.
proc order_strip {members} {
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

proc strips {members count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $members { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
    set total [llength $by_x]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set start [expr {$i * $total / $count}]
        set end [expr {($i + 1) * $total / $count - 1}]
        lappend result [order_strip [lrange $by_x $start $end]]
    }
    return $result
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block [$inst getName]_scan]
    }
    $iterm getNet
}

# Each scan port gets a buffer of its own beside the chain's end flop, as every
# switching port has one.
proc port_buffer {name flop input output} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    set box [$flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

proc scan_input {index first} {
    set bterm [$::block findBTerm scan_in\[$index\]]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block scan_in_$index]
    }
    set net [odb::dbNet_create $::block scan_in_${index}_buffered]
    port_buffer scan_in_${index}_buffer $first [$bterm getNet] $net
    return $net
}

# The RTL ties the scan outputs, so the stitch takes each port off its tie.
proc scan_output {index last net} {
    set bterm [$::block findBTerm scan_out\[$index\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set port_net [odb::dbNet_create $::block scan_out_$index]
    $bterm connect $port_net
    port_buffer scan_out_${index}_buffer $last $net $port_net
}

set fab_port [lindex $scan_clock_ports 1]
set core_flops [lmap inst $flops { expr {[dict get $domain $inst] eq $fab_port ? [continue] : $inst} }]
set fab_flops [lmap inst $flops { expr {[dict get $domain $inst] eq $fab_port ? $inst : [continue]} }]
set core_chains [expr {$scan_chains - $scan_fabric_chains}]
set chains [concat [strips $core_flops $core_chains] [strips $fab_flops $scan_fabric_chains]]

set index 0
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "scan chain $index has no flops"
    }
    if {[lindex $chain end] in $first_stages} {
        foreach candidate [lreverse $chain] {
            if {$candidate ni $first_stages} break
        }
        set chain [concat [lsearch -all -inline -not -exact $chain $candidate] [list $candidate]]
    }
    set net [scan_input $index [lindex $chain 0]]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    scan_output $index [lindex $chain end] $net
    puts "scan chain $index: [llength $chain] flops, [dict get $domain [lindex $chain 0]]"
    incr index
}

estimate_parasitics -placement
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max
report_tns
report_wns
report_worst_slack -min
report_design_area
write_stage 4_place 1
