# Stage 1: die, rows, keep-out, macros, pins and taps

source flow/common.tcl
load_libraries
read_verilog $netlist
link_design $top
read_constraints $sdc_layout

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# die and rows
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_margin $core_margin $core_right $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# TSV keep-out
set keepout_right [expr {$keepout_x + $keepout_width}]
set keepout_top [expr {$keepout_y + $keepout_height}]
set blockage [odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $keepout_right] [dbu $keepout_top]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_x] [dbu $keepout_y] [dbu $keepout_right] [dbu $keepout_top]
}

# Rows under the keep-out would take taps and fill, so we split each row that
# crosses it into the pieces on either side. A margin keeps the rails of the
# rows next to it clear of the blockage, which cuts them.
set row_clear_x [expr {$keepout_x - $keepout_row_margin}]
set row_clear_right [expr {$keepout_right + $keepout_row_margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu [expr {$keepout_y - $keepout_row_margin}]] || [$box yMin] >= [dbu [expr {$keepout_top + $keepout_row_margin}]]} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left_sites [expr {([dbu $row_clear_x] - [$box xMin]) / $site_dbu}]
    set right_start [expr {[$box xMin] + int(ceil(double([dbu $row_clear_right] - [$box xMin]) / $site_dbu)) * $site_dbu}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_dbu}]
    set left_x [$box xMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $left_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_dbu
}

# macro slots
# Each wrapper's kind and index pick its slot; MY turns the pin edge to the east.
proc snap {value step} { expr {$step * round($value / $step)} }
set ring_width 33.25
set line_width 16.72
set macro_height 84.0
set south_y [expr {2.16 * ceil($core_margin / 2.16)}]
set north_y [expr {2.16 * floor(($core_top - $macro_height) / 2.16)}]
set west_x [expr {0.432 * ceil($core_margin / 0.432)}]
set east_edge [expr {0.432 * floor($core_right / 0.432)}]
set centre [expr {$die_width / 2.0}]
set free_width [expr {$core_right - $core_margin - 4 * ($line_width + 2 * $macro_halo) - 2 * ($ring_width + 2 * $macro_halo)}]
set core_width [expr {$core_share * $free_width}]
set tracker_width [expr {(1.0 - $core_share) * $free_width / 4.0}]

set ring_west_2 [expr {$centre - $core_width / 2.0 - $macro_halo - $ring_width}]
set row_east [expr {$ring_west_2 - 2 * $macro_halo - $line_width}]
set ring_east_2 [expr {$centre + $core_width / 2.0 + $macro_halo}]
set cost_west [expr {$ring_east_2 + $ring_width + 2 * $macro_halo}]
set cost_east [expr {$cost_west + $line_width + 2 * $macro_halo + $tracker_width}]
set ring_north_east [expr {$east_edge - $ring_width}]
set ring_north_east_0 [expr {$ring_north_east - $ring_channel - $ring_width}]

set slots [dict create \
    ring,0 [list $west_x $north_y] \
    ring,1 [list [expr {$west_x + $ring_width + $ring_channel}] $north_y] \
    ring,2 [list $ring_west_2 $south_y] \
    ring,3 [list $ring_north_east_0 $north_y] \
    ring,4 [list $ring_north_east $north_y] \
    ring,5 [list $ring_east_2 $south_y] \
    row,0 [list $west_x $south_y] \
    row,1 [list $row_east $south_y] \
    cost,0 [list $cost_west $south_y] \
    cost,1 [list $cost_east $south_y]]

set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} [regsub -all {fakeram\w*|u_macro} $name ""]]
    if {[llength $numbers] != 1} {
        error "macro $name: expected one index in its wrapper name"
    }
    if {$master eq "fakeram7_256x256" && [string match *ring_mem* $name]} {
        set key ring
    } elseif {$master eq "fakeram_256x128" && [string match *row_mem* $name]} {
        set key row
    } elseif {$master eq "fakeram_256x128" && [string match *cost_mem* $name]} {
        set key cost
    } else {
        error "macro $name of $master fits no slot"
    }
    append key ,[lindex $numbers 0]
    if {![dict exists $slots $key] || [dict exists $placed $key]} {
        error "macro $name has no free slot ($key)"
    }
    lassign [dict get $slots $key] x y
    set orient [dict get $macro_orientations $key]
    place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set placed $key $name
}
if {[dict size $placed] != [dict size $slots]} {
    error "placed [dict size $placed] macros of [dict size $slots]: [dict keys $placed]"
}

# Channels round the keep-out are left to routing: soft blockages keep global
# placement out of them, while repair may still put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}
if {$channel_blockages} {
    soft_blockage $keepout_x $keepout_top $keepout_right $core_top
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - $macro_halo}]
        set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
        set top [expr {[$box yMax] / double($dbu) + $macro_halo}]
        if {$right <= $keepout_x || $left >= $keepout_right || $top >= $keepout_y} continue
        soft_blockage $left $top $right $keepout_y
        puts "channel blockage under the keep-out above [$inst getName]"
    }

    # strips in front of the macro pins
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_left [$box xMax]
        set pins_right [$box xMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            set pins_left [expr {min($pins_left, [$pin xMin])}]
            set pins_right [expr {max($pins_right, [$pin xMax])}]
        }
        set macro_left [expr {[$box xMin] / double($dbu)}]
        set macro_right [expr {[$box xMax] / double($dbu)}]
        if {$pins_right - [$box xMin] < [$box xMax] - $pins_left} {
            soft_blockage [expr {$macro_left - $macro_halo - $pin_strip}] [expr {[$box yMin] / double($dbu)}] [expr {$macro_left - $macro_halo}] [expr {[$box yMax] / double($dbu)}]
        } else {
            soft_blockage [expr {$macro_right + $macro_halo}] [expr {[$box yMin] / double($dbu)}] [expr {$macro_right + $macro_halo + $pin_strip}] [expr {[$box yMax] / double($dbu)}]
        }
    }
}

# taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by side
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:*
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:*
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_south -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

report_design_area
write_stage 1_floorplan 1
