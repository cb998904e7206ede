# Options and commands of laypnr beyond OpenROAD's, sourced by flow/common.tcl

# Hold repair pads no end that already meets its margin. laypnr pads such ends
# against crosstalk by default, which sign-off does not time (RSZ-9495: 3,471
# ends and 3,539 cells at global route in run 7).
set hold_repair_options {-hold_missed_only}

# Post-route repair: extracts the routed wires, repairs slew, capacitance and
# fanout, then setup and hold, routes each round's changes and extracts again,
# and undoes a round that makes things worse.
proc routed_repair {extract_args route_args} {
    repair_routed_timing -extract_args $extract_args -setup_margin $::setup_margin \
        -hold_margin $::eco_hold_margin -hold_args $::hold_repair_options -route_args $route_args
}
