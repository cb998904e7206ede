# Stage 2: power grid up to M9, with a strap ring around the keep-out

source flow/common.tcl
load_stage $build/1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc dbu {microns} { expr {round($microns * $::dbu)} }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# keep-out ring geometry, VSS inside and VDD outside
lassign $keepout_ring ring_width ring_spacing ring_offset
set keepout [list [dbu $keepout_x] [dbu $keepout_y] [dbu [expr {$keepout_x + $keepout_width}]] [dbu [expr {$keepout_y + $keepout_height}]]]
proc grown {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}
set ring_inner [dbu $ring_offset]
set ring_pitch [dbu [expr {$ring_width + $ring_spacing}]]
set half_width [expr {[dbu $ring_width] / 2}]
set ring_centres [dict create \
    VSS [grown $keepout [expr {$ring_inner + $half_width}]] \
    VDD [grown $keepout [expr {$ring_inner + $ring_pitch + $half_width}]]]

# pdngen keeps its straps out of obstructions, so we clear the band of the
# ring on M8 and M9 for the build and draw the ring there afterwards.
set band [grown $keepout [expr {$ring_inner + $ring_pitch + [dbu $ring_width] + [dbu $ring_spacing]}]]
set clearings {}
foreach layer {M8 M9} {
    lappend clearings [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band]
}

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap offset} [list M5 $strap_m5 0.3 M6 $strap_m6 0.5 M7 $strap_m7 1.0 M8 $strap_m8 2.0 M9 $strap_m9 2.0] {
    lassign $strap width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider gaps between the cuts of the upper vias than pdngen's
# default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM supply pins on M4, tapped by the M5 straps above them
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach clearing $clearings {
    odb::dbObstruction_destroy $clearing
}

# The ring takes the via of the straps, which have its width on both layers.
set strap_via ""
foreach via [$block getVias] {
    if {[string match via8_9_* [$via getName]] && [$via getBBox] ne "NULL"} {
        set box [$via getBBox]
        if {[$box dx] == [dbu $ring_width] && [$box dy] == [dbu $ring_width]} {
            set strap_via $via
            break
        }
    }
}
if {$strap_via eq ""} {
    error "no M8 to M9 via of the ring width [format %.3f $ring_width] among the grid's vias"
}

proc add_via {wire x y} {
    odb::dbSBox_create $wire $::strap_via $x $y STRIPE
}

# ring, with a via at each corner
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set ring_wires [dict create]
dict for {net_name centre} $ring_centres {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    dict set ring_wires $net_name $wire
    lassign $centre x0 y0 x1 y1
    set w $half_width
    odb::dbSBox_create $wire $m8 [expr {$x0 - $w}] [expr {$y0 - $w}] [expr {$x1 + $w}] [expr {$y0 + $w}] RING
    odb::dbSBox_create $wire $m8 [expr {$x0 - $w}] [expr {$y1 - $w}] [expr {$x1 + $w}] [expr {$y1 + $w}] RING
    odb::dbSBox_create $wire $m9 [expr {$x0 - $w}] [expr {$y0 - $w}] [expr {$x0 + $w}] [expr {$y1 + $w}] RING
    odb::dbSBox_create $wire $m9 [expr {$x1 - $w}] [expr {$y0 - $w}] [expr {$x1 + $w}] [expr {$y1 + $w}] RING
    foreach x [list $x0 $x1] {
        foreach y [list $y0 $y1] {
            add_via $wire $x $y
        }
    }
}

# Straps that stop short of the band beside the keep-out are run on to the ring
# side of their net and joined to it there. Those that would pass closer than the
# ring spacing to the ring's other sides stay short.
set reach [dbu [expr {2 * [lindex $strap_m9 1]}]]
set clear [expr {$half_width + [dbu $ring_spacing]}]
set joined 0
dict for {net_name centre} $ring_centres {
    lassign $centre x0 y0 x1 y1
    set wire [dict get $ring_wires $net_name]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        if {$swire eq $wire} continue
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M8" && [$box getDX] > [$box getDY]} {
                lappend straps [list M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "M9" && [$box getDY] > [$box getDX]} {
                lappend straps [list M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach strap $straps {
        lassign $strap layer bx0 by0 bx1 by1
        if {$layer eq "M8"} {
            set y [expr {($by0 + $by1) / 2}]
            if {$by0 < $y0 + $clear || $by1 > $y1 - $clear} continue
            if {$bx1 < $x0 && $x0 - $bx1 <= $reach} {
                odb::dbSBox_create $wire $m8 $bx1 $by0 [expr {$x0 + $half_width}] $by1 STRIPE
                add_via $wire $x0 $y
                incr joined
            } elseif {$bx0 > $x1 && $bx0 - $x1 <= $reach} {
                odb::dbSBox_create $wire $m8 [expr {$x1 - $half_width}] $by0 $bx0 $by1 STRIPE
                add_via $wire $x1 $y
                incr joined
            }
        } else {
            set x [expr {($bx0 + $bx1) / 2}]
            if {$bx0 < $x0 + $clear || $bx1 > $x1 - $clear} continue
            if {$by1 < $y0 && $y0 - $by1 <= $reach} {
                odb::dbSBox_create $wire $m9 $bx0 $by1 $bx1 [expr {$y0 + $half_width}] STRIPE
                add_via $wire $x $y0
                incr joined
            } elseif {$by0 > $y1 && $by0 - $y1 <= $reach} {
                odb::dbSBox_create $wire $m9 $bx0 [expr {$y1 - $half_width}] $bx1 $by0 STRIPE
                add_via $wire $x $y1
                incr joined
            }
        }
    }
}
puts "keep-out ring: $joined straps joined"

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_power 1
