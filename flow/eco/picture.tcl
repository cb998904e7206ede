# Picture of the area that the ECO changed, for openroad -gui under an
# offscreen display: the patch's cells highlighted over the routed layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cells_file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $cells_file]] "\n"]
close $cells_file

# area around the new cells, with a margin of 4 um
set box {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in $::env(PICTURE_DEF)"
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} {
        set box $corners
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                     [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
    gui::highlight_inst $name 0
}
set margin [expr {4 * $dbu}]
set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
              [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
puts "eco area: $area um"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.02 $::env(PICTURE_PNG)
exit
