# Picture of the release 1.4 layout for openroad -gui under an offscreen
# display: the spare cells in one colour, their tie cells in another

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set spares 0
set ties 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match TIE* [[$inst getMaster] getName]]} {
        gui::highlight_inst $name 1
        incr ties
    } else {
        gui::highlight_inst $name 0
        incr spares
    }
}
puts "highlighted: $spares spare cells, $ties tie cells"
if {$spares == 0 || $ties == 0} {
    error "nothing to mark: $spares spare cells, $ties tie cells"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -resolution 0.2 $::env(PICTURE_PNG)
exit
