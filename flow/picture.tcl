# Picture of a layout stage, for openroad -gui under an offscreen display

source flow/settings.tcl
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(PICTURE_ROUTING)]} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
# An offscreen view has no size until it is given an area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -area $area -resolution $resolution $png
exit
