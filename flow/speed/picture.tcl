# Picture of the release 1.3 layout for openroad -gui under an offscreen
# display: the cells of the worst setup paths (PICTURE_MARKED, a name a line)
# in one colour, the clock gates copied for the far side of the keep-out and
# the gates they copy in another

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set channel [open $::env(PICTURE_MARKED)]
set marked [split [string trim [read $channel]] \n]
close $channel
set critical 0
foreach name $marked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "marked cell $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst [$inst getName] 0
    incr critical
}

set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(.*)_(east|west)$} $name -> original]} {
        gui::highlight_inst $name 1
        gui::highlight_inst $original 1
        incr copies
    }
}
puts "highlighted: $critical cells of the worst paths, $copies gate copies and their gates"
if {$copies == 0 || $critical == 0} {
    error "nothing to mark: $critical critical cells, $copies gate copies"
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
