# Paths of release 1.4.1's new logic on sign-off's parasitics, one corner a
# session: setup at the slow corner, hold at the fast one

source flow/common.tcl

set corner $::env(METAL_PATHS_CORNER)
set layout $::env(METAL_PATHS_LAYOUT)
set spef $::env(METAL_PATHS_SPEF)
set report_file $::env(METAL_PATHS_REPORT)
set new_nets $::env(METAL_PATHS_NETS)
set watched $::env(METAL_PATHS_WATCH)

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
    puts $line
    puts $::report $line
}
proc give_up {reason} {
    say "metal paths at $::corner: cannot run: $reason: FAIL"
    close $::report
    exit 2
}

foreach {label path} [list layout $layout SPEF $spef constraints $sdc_func] {
    if {![file isfile $path]} {
        give_up "no $label file at '$path'"
    }
}
switch $corner {
    SS { set corner_names {slow}; set corner_tags {slow SS}; set check max }
    FF { set corner_names {fast}; set corner_tags {fast FF}; set check min }
    default { give_up "corner $corner is neither SS nor FF" }
}
if {[catch {load_stage $layout} error]} {
    give_up "read_db $layout: $error"
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} error]} {
    give_up "read_spef $spef: $error"
}

# Worst path through each output of the new logic
set worst ""
set counted 0
foreach name $new_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        give_up "no net $name"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set paths [find_timing_paths -through $driver -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
        give_up "no timed path through $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    say [format "%-10s %-26s %8.1f ps to %s" $name [get_full_name $driver] $slack [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $driver
    }
    incr counted
}
close $report
report_checks -through $worst_pin -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
set report [open $report_file a]

# Registers beside the change that the plan watches
foreach pattern $watched {
    set cells [get_cells -quiet $pattern]
    set pins [get_pins -quiet -of_objects $cells -filter "name == D"]
    if {![llength $pins]} {
        give_up "no register input matches $pattern"
    }
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
        if {[llength $paths]} {
            say [format "watched    %-37s %8.1f ps" [get_full_name $pin] [get_property [lindex $paths 0] slack]]
        }
    }
}

set kind [expr {$check eq "max" ? "setup" : "hold"}]
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
say [format "metal paths at %s: %d new nets, worst %s slack %.1f ps through %s: %s" \
         $corner $counted $kind $worst [get_full_name $worst_pin] $verdict]
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
