# Port arcs of the flat layout at one corner, for the check of its Liberty model

source flow/common.tcl
set corner $::env(ARC_CORNER)
set corner_names [list $corner]
set corner_tags [list $corner $corner]
set out $::env(ARC_TABLE)
file delete $out

load_stage $::env(ARC_LAYOUT)/8_finish.odb
read_spef $::env(ARC_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ARC_SDC)

# The model carries no clock uncertainty, which the top sets for itself.
set_clock_uncertainty 0 [all_clocks]

proc clock_of {port_name} {
    foreach clock [all_clocks] {
        if {[get_full_name [get_property $clock sources]] eq $port_name} {
            return $clock
        }
    }
    error "no clock is defined on port $port_name"
}

# Worst path end of one edge from or to a port, on one clock's registers
proc worst_end {direction edge port clock side} {
    set registers [all_registers -clock $clock -edge_triggered]
    if {$direction eq "in"} {
        set ends [find_timing_paths -${edge}_from $port -to [get_pins -of_objects $registers -filter "direction == input"] \
            -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from $registers -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        error "no $side path [expr {$direction eq "in" ? "from" : "to"}] [get_full_name $port] ($edge) on [get_name $clock]"
    }
    lindex $ends 0
}

# ports by direction
set inputs {}
set outputs {}
foreach entry $::env(ARC_PORTS) {
    lassign [split $entry :] port_name clock_port
    set port [get_ports $port_name]
    if {[llength $port] != 1} {
        error "no port $port_name"
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port_name $clock_port
    } else {
        lappend outputs $port_name $clock_port
    }
}

# Setup at an input is the period less the setup slack, and hold the negated
# hold slack, with the input delay at 0 on the clock's edge. Both include the
# block's derates, as the model's checks do, since the top cannot derate them.
set rows {}
foreach {port_name clock_port} $inputs {
    set port [get_ports $port_name]
    set clock [clock_of $clock_port]
    set period [get_property $clock period]
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        set setup [expr {$period - [get_property [worst_end in $edge $port $clock max] slack]}]
        set hold [expr {-[get_property [worst_end in $edge $port $clock min] slack]}]
        lappend rows [list $port_name $clock_port setup_rising $edge late $setup]
        lappend rows [list $port_name $clock_port hold_rising $edge early $hold]
    }
}

# Clock to output is the arrival at the port, late and early. The model's
# delay arcs carry no derate, since the top derates them with its own, so
# they are timed here without the block's.
unset_timing_derate
foreach {port_name clock_port} $outputs {
    set port [get_ports $port_name]
    set clock [clock_of $clock_port]
    foreach edge {rise fall} {
        foreach {side kind} {max late min early} {
            set arrival [get_property [worst_end out $edge $port $clock $side] arrival]
            lappend rows [list $port_name $clock_port rising_edge $edge $kind $arrival]
        }
    }
}

set channel [open $out w]
puts $channel "# port clock type edge side ps, at $corner on $::env(ARC_LAYOUT)/8_finish.odb"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "[llength $rows] arcs timed, in $out"
