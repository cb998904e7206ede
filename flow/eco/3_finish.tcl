# ECO stage 3: fill, final DEF, netlist and parasitics
#
# The start's fill goes back wherever no new cell took its sites, so that
# the frozen check counts only the fill that the patch displaced.

source flow/common.tcl
load_stage $build/eco_2_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]

# sites taken, by row
set fill_file [open $build/start_fill.tcl]
set fill_lines [lrange [split [string trim [read $fill_file]] "\n"] 1 end]
close $fill_file
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set displaced 0
foreach line $fill_lines {
    lassign $line name master x y orient
    set master_cell [$db findMaster $master]
    set right [expr {$x + [$master_cell getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr displaced
        continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored fill cells of the start restored, $displaced displaced"

filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 8_finish 1
write_verilog $build/8_finish.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_finish.spef
