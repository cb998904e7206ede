# Stage 5 of release 1.3: release 1.2's clock tree stage, with a copy of each
# register clock gate whose flops lie on both sides of the keep-out

# The keep-out blocks every routing layer, and the tree builder balances on
# wires that run straight over it. Behind a clock gate with flops north of
# the channel on both sides of the keep-out, its branches reached the far
# side the long way round: the capture and skid registers of the four north
# ring words came 40 to 130 ps after the flop mean on the first 1.3 layout
# (160 ps of skew). Drawing those registers home moved their data wires round
# the keep-out instead (20,000 tracks of global routing overflow), so the
# gate is copied: the copy takes the same clock, enable and test enable, sits
# among the flops of the far side and clocks them, and each tree stays on one
# side. The flops south of the channel stay with the first gate.
proc keepout_side {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y <= $::keepout_y} { return south }
    if {$x < $::keepout_x} { return west }
    if {$x > $::keepout_x + $::keepout_width} { return east }
    return middle
}

proc copy_split_gates {} {
    set block [ord::get_db_block]
    set copies 0
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [dict create west {} east {}]
        set macro 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set macro 1 }
            set side [keepout_side $inst]
            if {$side in {west east}} {
                dict lappend sinks $side $iterm
            }
        }
        set west [dict get $sinks west]
        set east [dict get $sinks east]
        if {$macro || ![llength $west] || ![llength $east]} continue

        # the copy takes the smaller side, where the gate is not
        set gate_side [keepout_side $gate]
        if {$gate_side eq "west" || ($gate_side ne "east" && [llength $west] >= [llength $east])} {
            set far $east
            set tag east
        } else {
            set far $west
            set tag west
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tag"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_$tag"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
        }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        incr copies
        incr moved [llength $far]
    }
    puts "clock gate copies: $copies gates copied, $moved flops moved to the copies"
    detailed_placement
}

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    copy_split_gates
    build_clock_tree {*}$args
}

source flow/gating/5_cts.tcl
