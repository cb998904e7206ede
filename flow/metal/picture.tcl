# Pictures of the release 1.4.1 layout for openroad -gui under an offscreen
# display: the used spares, the free ones and the nets that the change routed

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set used_names $::env(PICTURE_USED)
set used 0
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} continue
    if {$name in $used_names} {
        gui::highlight_inst $name 0
        incr used
    } else {
        gui::highlight_inst $name 1
        incr free
    }
}
set routed 0
foreach name $::env(PICTURE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
        error "no net $name"
    }
    gui::highlight_net $name 2
    incr routed
}
puts "highlighted: $used used spares, $free free spares, $routed nets"
if {$used != [llength $used_names] || $routed == 0} {
    error "nothing or not all to mark: $used of [llength $used_names] used spares, $routed nets"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -resolution 0.2 $::env(PICTURE_PNG)

# The change close up
save_image -area $::env(PICTURE_WINDOW) -resolution 0.02 $::env(PICTURE_ZOOM_PNG)
exit
