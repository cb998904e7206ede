# Stall path of the sequencer at the slow corner, and every exception of both modes against it

source flow/common.tcl

proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [from_env STALL_LAYOUT build/pnr/8_finish.odb]
set spef [from_env STALL_SPEF build/signoff/$top/parasitics/SS.spef]
set mode_files [list func [from_env STALL_SDC $sdc_func] shift [from_env STALL_SHIFT_SDC $sdc_shift]]
set report_file [from_env STALL_REPORT build/pnr/stall_report.txt]

# Report lines go to the terminal and the file, path details to the file alone.
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc give_up {reason} {
    say "stall_q report: cannot run: $reason"
    say "stall_q report: FAIL"
    close $::report
    exit 2
}

proc dict_value {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return {}
}

foreach {label path} [list layout $layout SPEF $spef {*}[concat {*}[lmap {mode sdc} $mode_files { list "$mode constraints" $sdc }]]] {
    if {![file isfile $path]} {
        give_up "no $label file at '$path'"
    }
}

# layout and parasitics, slow corner only
set corner_names {slow}
set corner_tags {slow SS}
if {[catch {load_stage $layout} error]} {
    give_up "read_db $layout: $error"
}
if {[catch {read_spef $spef} error]} {
    give_up "read_spef $spef: $error"
}

# stall register
set flops [lmap cell [get_cells -hierarchical -quiet *stall_q*] { expr {[get_property $cell is_sequential] ? $cell : [continue]} }]
if {[llength $flops] != 1} {
    give_up "[llength $flops] registers named *stall_q* in the layout, where exactly one is expected"
}
set stall_flop [lindex $flops 0]
set stall_name [get_full_name $stall_flop]
set stall_d [get_pins -quiet -of_objects $stall_flop -filter "name == D"]
set stall_out [get_pins -quiet -of_objects $stall_flop -filter "direction == output"]
set stall_clock_pin [get_pins -quiet -of_objects $stall_flop -filter "is_register_clock == 1"]
if {[llength $stall_d] != 1 || [llength $stall_out] != 1 || [llength $stall_clock_pin] != 1} {
    give_up "$stall_name has no single D, output and clock pin"
}

# Names and path records

proc object_name {object} {
    if {[catch {get_full_name $object} name]} {
        set name [get_name $object]
    }
    return $name
}

# A stall path is keyed by the register or port at its far end.
proc far_key {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_property $pin instance]]
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return (ports)
    }
    return [lindex [split [get_full_name [get_property $pin instance]] .] 0]
}

# The next search frees its path ends, so each is read at once.
proc end_record {end} {
    if {[$end is_unconstrained]} {
        set kind unconstrained
    } elseif {[$end is_path_delay]} {
        set kind path_delay
    } else {
        set kind check
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_object [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
    return [dict create kind $kind slack [get_property $end slack] required [get_property $end required] \
        arrival [get_property $end arrival] start [far_key $start] start_unit [unit_of $start] \
        start_object $start_object start_port [get_property $start is_port] end [get_full_name $finish] \
        unit [unit_of $finish] pin [expr {[get_property $finish is_port] ? "port" : [get_name $finish]}]]
}

proc signature {record} {
    if {$record eq ""} {
        return none
    }
    if {[dict get $record kind] eq "unconstrained"} {
        return unconstrained
    }
    return [format "%s %.2f %.2f" [dict get $record kind] [dict get $record required] [dict get $record slack]]
}

proc by_slack {first second} {
    return [expr {[dict get $first slack] < [dict get $second slack] ? -1 : 1}]
}

# Worst late and early path from each start into D, and to each end from stall_q
proc stall_paths {} {
    set paths [dict create]
    foreach min_max {max min} {
        foreach start [get_fanin -to $::stall_d -startpoints_only -flat] {
            set ends [find_timing_paths -from $start -to $::stall_d -path_delay $min_max -unconstrained]
            set record [expr {[llength $ends] ? [end_record [lindex $ends 0]] : ""}]
            dict set paths [list in $min_max [far_key $start]] $record
        }
        foreach end [find_timing_paths -from $::stall_clock_pin -path_delay $min_max -unconstrained \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set record [end_record $end]
            dict set paths [list out $min_max [dict get $record end]] $record
        }
    }
    return $paths
}

# Exceptions

set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups}
set value_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -group -name -comment}
set flag_options {-setup -hold -rise -fall -start -end -reset_path -ignore_clock_latency
                  -logically_exclusive -physically_exclusive -asynchronous -allow_paths}

# The exception commands are held back while a mode's constraints are read,
# so that its paths are timed first without any of them.
proc read_mode_constraints {sdc} {
    set ::recorded {}
    foreach command $::exception_commands {
        rename ::$command ::held_$command
        proc ::$command {args} [string map [list @COMMAND@ $command] {
            set frame [info frame -1]
            if {[dict exists $frame file]} {
                set where [list [dict get $frame file] [dict get $frame line]]
            } else {
                set where [list "" [dict get $frame cmd]]
            }
            lappend ::recorded [list @COMMAND@ $where $args]
        }]
    }
    set ::clock_tree_built 1
    set failed [catch {read_constraints $sdc} error]
    foreach command $::exception_commands {
        rename ::$command {}
        rename ::held_$command ::$command
    }
    if {$failed} {
        give_up "read_sdc $sdc: $error"
    }

    # The timer gives no line for a command of the top file itself, so it is
    # found there by its text.
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set taken {}
    set located {}
    foreach entry $::recorded {
        lassign $entry command where words
        if {[lindex $where 0] eq ""} {
            set text [string trim [lindex [split [lindex $where 1] \n] 0]]
            set where {}
            for {set index 0} {$index < [llength $lines]} {incr index} {
                if {[string trim [lindex $lines $index]] eq $text && $index ni $taken} {
                    lappend taken $index
                    set where [list $sdc [expr {$index + 1}]]
                    break
                }
            }
        }
        lappend located [list $command $where $words]
    }
    set ::recorded $located
}

proc is_object_list {word} {
    return [regexp {^(_[0-9a-f]+_p_[A-Za-z]+\s*)+$} $word]
}

proc names_text {names {limit 3}} {
    if {[llength $names] <= $limit} {
        return [join $names ", "]
    }
    return "[join [lrange $names 0 [expr {$limit - 1}]] ", "] and [expr {[llength $names] - $limit}] more"
}

proc command_text {command words {limit 3}} {
    set text $command
    foreach word $words {
        if {[is_object_list $word]} {
            set names [lmap object $word { object_name $object }]
            append text " " [expr {[llength $names] == 1 ? $names : "{[names_text $names $limit]}"}]
        } else {
            append text " " $word
        }
    }
    return $text
}

# The from, through and to lists of an exception as search options, with the
# checks that it acts on. Clock groups give one pattern for each ordered pair
# of groups.
proc exception_patterns {command words} {
    set checks [switch -- $command { set_max_delay { list max } set_min_delay { list min } default { list max min } }]
    # A setup multicycle also moves the hold check, which is left at its default.
    if {"-setup" in $words && "-hold" ni $words && $command ne "set_multicycle_path"} {
        set checks max
    } elseif {"-hold" in $words && "-setup" ni $words} {
        set checks min
    }
    set from {}
    set throughs {}
    set to {}
    set groups {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $::value_options} {
            set value [lindex $words [incr index]]
            switch -glob -- $word {
                -group { lappend groups $value }
                -name - -comment { }
                *from { lappend from $word $value }
                *through { lappend throughs $word $value }
                default { lappend to $word $value }
            }
        } elseif {[string match -* $word] && $word ni $::flag_options && ![string is double -strict $word]} {
            error "option $word"
        }
    }
    if {$command ne "set_clock_groups"} {
        if {![llength [concat $from $throughs $to]]} {
            error "no -from, -through or -to"
        }
        return [list [list $from $throughs $to $checks]]
    }
    if {[llength $groups] == 1} {
        set own [lmap clock [lindex $groups 0] { get_name $clock }]
        lappend groups [lmap clock [all_clocks] { expr {[get_name $clock] in $own ? [continue] : $clock} }]
    }
    set patterns {}
    foreach first $groups {
        foreach second $groups {
            if {$first ne $second && [llength $first] && [llength $second]} {
                lappend patterns [list [list -from $first] {} [list -to $second] $checks]
            }
        }
    }
    return $patterns
}

# Stall paths that fit a pattern, asked of the timer while no exception is in
# force, so that none of them hides a path from the search.
proc stall_matches {patterns} {
    set keys {}
    foreach pattern $patterns {
        lassign $pattern from throughs to checks
        foreach min_max $checks {
            foreach end [find_timing_paths {*}$from {*}$throughs -through $::stall_d {*}$to -path_delay $min_max \
                             -unconstrained -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
                lappend keys [list in $min_max [far_key [get_property $end startpoint]]]
            }
            foreach end [find_timing_paths {*}$from -through $::stall_out {*}$throughs {*}$to -path_delay $min_max \
                             -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
                lappend keys [list out $min_max [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    return [lsort -unique $keys]
}

proc matched_endpoints {patterns} {
    set names {}
    foreach pattern $patterns {
        lassign $pattern from throughs to checks
        set min_max [expr {[llength $checks] == 2 ? "min_max" : $checks}]
        foreach end [find_timing_paths {*}$from {*}$throughs {*}$to -path_delay $min_max -unconstrained \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            lappend names [get_full_name [get_property $end endpoint]]
        }
    }
    return [lsort -unique $names]
}

# the comment block above a constraint, which gives its reason
proc reason_of {where} {
    if {![llength $where]} {
        return "(no source line)"
    }
    lassign $where file line
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {[string match #* $text]} {
            set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
        } elseif {[llength $comment] || $text eq ""} {
            break
        }
    }
    return [expr {[llength $comment] ? [join $comment " "] : "(no comment)"}]
}

# Words or list items run on to a width, with the first line's lead and the
# indent of the others.
proc wrapped {items lead indent {separator " "} {width 100}} {
    set lines {}
    set line $lead
    set fresh 1
    foreach item $items {
        if {!$fresh && [string length $line] + [string length $separator$item] > $width} {
            lappend lines [string trimright $line]
            set line $indent
            set fresh 1
        }
        append line [expr {$fresh ? "" : $separator}] $item
        set fresh 0
    }
    lappend lines $line
    return [join $lines \n]
}

proc counted {count noun} {
    return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc key_text {key} {
    lassign $key direction min_max name
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    if {$direction eq "in"} {
        return "$check $name -> stall_q"
    }
    return "$check stall_q -> $name"
}

proc slack_text {signature} {
    if {[llength $signature] == 3} {
        return [format "%.1f ps%s" [lindex $signature 2] [expr {[lindex $signature 0] eq "path_delay" ? " (path delay)" : ""}]]
    }
    return $signature
}

proc has_moved {key} {
    return [expr {[signature [dict_value $::baseline $key]] ne [signature [dict_value $::timed $key]]}]
}

proc compare_text {key} {
    set before [signature [dict_value $::baseline $key]]
    set after [signature [dict_value $::timed $key]]
    return "[key_text $key]: [slack_text $before] without exceptions, [slack_text $after] with"
}

proc walk_tree {driver depth} {
    lappend ::tree_drivers $driver
    set ::tree_levels [expr {max($::tree_levels, $depth)}]
    set net [get_nets -quiet -of_objects $driver]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_property $pin instance]
        if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            dict incr ::tree_cells [get_property $instance ref_name]
            dict incr ::tree_depths [expr {$depth + 1}]
            walk_tree [get_pins -of_objects $instance -filter "direction == output"] [expr {$depth + 1}]
        } else {
            incr ::tree_leaves
        }
    }
    incr ::tree_leaves [llength [get_ports -quiet -of_objects $net]]
}

# Each mode: stall paths without exceptions, each exception by its pattern,
# then the stall paths with all of them in force.
set failures 0
set reset_bounds 0
set exception_count 0
set exception_lines {}
set reasons {}
set evidence_lines {}
set mode_count 0

foreach {mode sdc} $mode_files {
    # The first mode named after the start takes the place of the default one
    # and drops its constraints.
    if {[incr mode_count] > 1} {
        set_mode $mode
        if {[llength [all_clocks]]} {
            give_up "the $mode mode still holds the clocks of the previous one"
        }
    }
    read_mode_constraints $sdc
    set baseline [stall_paths]

    set entries {}
    set explained {}
    foreach entry $recorded {
        lassign $entry command where words
        set location [expr {[llength $where] ? "[string map [list [pwd]/ {}] [lindex $where 0]]:[lindex $where 1]" : "(no source line)"}]
        set item [dict create where $where heading "$mode  $location  [command_text $command $words]"]
        if {[catch {exception_patterns $command $words} patterns]} {
            dict set item error $patterns
        } else {
            dict set item endpoints [matched_endpoints $patterns]
            dict set item keys [stall_matches $patterns]
            lappend explained {*}[dict get $item keys]
        }
        lappend entries $item
    }

    # all exceptions in force, in the order read
    foreach entry $recorded {
        lassign $entry command where words
        $command {*}$words
    }
    set timed [stall_paths]

    foreach item $entries {
        incr exception_count
        lappend exception_lines [dict get $item heading]
        if {[dict exists $item error]} {
            lappend exception_lines "    unparsed, [dict get $item error]: FAIL"
            incr failures
            continue
        }
        set endpoints [dict get $item endpoints]
        set keys [dict get $item keys]
        set line "    [counted [llength $endpoints] endpoint]"
        if {[llength $endpoints]} {
            append line " ([names_text $endpoints 2])"
        }
        if {![llength $keys]} {
            lappend exception_lines "$line, no stall_q path"
            continue
        }
        set starts [lsort -unique [lmap key $keys { expr {[lindex $key 0] eq "in" ? [lindex $key 2] : "stall_q"} }]]
        set others [lmap start $starts { expr {$start in $reset_ports ? [continue] : $start} }]
        if {![llength $others]} {
            incr reset_bounds
            lappend exception_lines "$line, [counted [llength $keys] {stall_q path}], all from the asynchronous reset [join $starts {, }]: RESET"
            set reason [reason_of [dict get $item where]]
            if {$reason in $reasons} {
                lappend exception_lines "        reason: as above"
            } else {
                lappend exception_lines [wrapped [split $reason] "        reason: " "        "]
                lappend reasons $reason
            }
        } else {
            incr failures
            lappend exception_lines "$line, [counted [llength $keys] {stall_q path}]: FAIL"
        }
        # paths that moved come first, those from a reset pin last
        set ranked [lmap key $keys { list [expr {([lindex $key 0] eq "in" && [lindex $key 2] in $reset_ports) * 2 + ![has_moved $key]}] $key }]
        set shown [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
        foreach key [lrange $shown 0 3] {
            lappend exception_lines "        [compare_text $key]"
        }
        if {[llength $keys] > 4} {
            lappend exception_lines "        and [expr {[llength $keys] - 4}] more"
        }
    }

    # A stall path whose timing moved must fit some exception's pattern.
    set moved 0
    foreach key [lsort -unique [concat [dict keys $baseline] [dict keys $timed]]] {
        if {![has_moved $key]} {
            continue
        }
        incr moved
        if {$key ni $explained} {
            lappend exception_lines "$mode  [compare_text $key], fits no exception: FAIL"
            incr failures
        }
    }
    lappend evidence_lines "$mode: [llength $recorded] exceptions, [dict size $timed] stall paths timed, $moved moved by the exceptions"

    if {$mode ne "func"} {
        continue
    }

    # Stall figures in functional mode
    set clocks [get_property $stall_clock_pin clocks]
    if {[llength $clocks] != 1} {
        give_up "$stall_name has [llength $clocks] clocks in $mode mode"
    }
    set clock_name [get_name $clocks]
    set period [get_property $clocks period]
    set library [get_name [get_property [get_property $stall_flop liberty_cell] library]]
    set in_setup {}
    set out_setup {}
    dict for {key record} $timed {
        lassign $key direction min_max
        if {$min_max eq "max" && $record ne "" && [dict get $record kind] ne "unconstrained"} {
            lappend ${direction}_setup $record
        }
    }
    if {![llength $in_setup]} {
        give_up "no constrained setup path into $stall_name/D in $mode mode"
    }
    if {![llength $out_setup]} {
        give_up "no constrained setup path out of $stall_name in $mode mode"
    }
    set in_setup [lsort -command by_slack $in_setup]
    set out_setup [lsort -command by_slack $out_setup]

    # buffer tree on the register's output
    set tree_drivers {}
    set tree_levels 0
    set tree_cells [dict create]
    set tree_depths [dict create]
    set tree_leaves 0
    walk_tree $stall_out 0
    set bare [lmap driver $tree_drivers { expr {[sta::parasitics_annotated $driver] ? [continue] : [get_full_name $driver]} }]
    if {[llength $bare]} {
        give_up "[llength $bare] nets of the stall_q tree have no parasitics in $spef ([names_text $bare])"
    }

    # worst paths in full, for the file
    sta::redirect_string_begin
    report_checks -through $stall_d -path_delay max -format full_clock_expanded -digits 1
    report_checks -from $stall_clock_pin -path_delay max -format full_clock_expanded -digits 1
    set path_text [sta::redirect_string_end]

    # Uncertainty and derate as the timer applies them, measured on the worst
    # register path into D by taking each away in turn.
    set registers [lmap record $in_setup { expr {[dict get $record start_port] ? [continue] : $record} }]
    if {![llength $registers]} {
        give_up "no register path into $stall_name/D in $mode mode"
    }
    set start [dict get [lindex $registers 0] start_object]
    set probe {}
    foreach step {with no_uncertainty no_derate} {
        if {$step eq "no_uncertainty"} {
            unset_clock_uncertainty -setup [all_clocks]
        } elseif {$step eq "no_derate"} {
            unset_timing_derate
        }
        set end [lindex [find_timing_paths -from $start -to $stall_d -path_delay max] 0]
        dict set probe $step [list [get_property $end required] [get_property $end arrival]]
    }
    set uncertainty [expr {[lindex [dict get $probe no_uncertainty] 0] - [lindex [dict get $probe with] 0]}]
    set late_derate [expr {[lindex [dict get $probe with] 1] / [lindex [dict get $probe no_derate] 1]}]
    if {$uncertainty < 0.01 || $late_derate < 1.001} {
        give_up [format "setup uncertainty %.1f ps and late derate %.3f: the constraints' margins are not in force" $uncertainty $late_derate]
    }
}

# Report

say "stall_q setup report, func mode, slow corner"
say "layout      $layout"
say "parasitics  $spef, on all [llength $tree_drivers] nets of the stall_q tree"
say "constraints [join [dict values $mode_files] {, }]"
say "register    $stall_name ([get_property $stall_flop ref_name], $library)"
say [format "clock       %s, period %.1f ps, setup uncertainty %.1f ps, late derate %.3f (measured on the worst register path)" \
    $clock_name $period $uncertainty $late_derate]
say ""
say "Into stall_q/D, worst setup path from each start"
say [format "  %9s  %-14s %s" "slack ps" unit start]
foreach record $in_setup {
    say [format "  %9.1f  %-14s %s%s" [dict get $record slack] [dict get $record start_unit] [dict get $record start] \
        [expr {[dict get $record kind] eq "path_delay" ? " (path delay)" : ""}]]
}
set ports [lmap record $in_setup { expr {[dict get $record start_port] ? [dict get $record start] : [continue]} }]
say "  input ports that reach D within the cycle: [expr {[llength $ports] ? [join $ports {, }] : {none}}]"
say ""
say "Out of stall_q"
set cells [lsort -integer -decreasing -stride 2 -index 1 $tree_cells]
say "  tree        [tcl::mathop::+ 0 {*}[dict values $tree_cells]] buffers and inverters in $tree_levels levels,\
    [counted [llength [get_pins -of_objects [get_nets -of_objects $stall_out] -filter {direction == input}]] load] on the register's own net"
say "  by level    [join [lmap level [lsort -integer [dict keys $tree_depths]] { dict get $tree_depths $level }] { }]"
say [wrapped [lmap {cell count} $cells { string cat $count " " $cell }] "  cells       " "              " ", "]
set pin_counts [dict create]
foreach record $out_setup {
    dict incr pin_counts [dict get $record pin]
}
set pin_text [join [lmap {pin count} [lsort -integer -decreasing -stride 2 -index 1 $pin_counts] { string cat $count " " $pin }] ", "]
say "  fanout      $tree_leaves cell inputs off the tree, [llength $out_setup] timed endpoints ($pin_text)"
say "  slowest load by unit"
say [format "  %9s  %-14s %6s  %s" "slack ps" unit loads endpoint]
set units [dict create]
foreach record $out_setup {
    dict lappend units [dict get $record unit] $record
}
set unit_rows {}
dict for {unit records} $units {
    lappend unit_rows [dict merge [lindex $records 0] [dict create loads [llength $records]]]
}
foreach row [lsort -command by_slack $unit_rows] {
    say [format "  %9.1f  %-14s %6d  %s" [dict get $row slack] [dict get $row unit] [dict get $row loads] [dict get $row end]]
}
say ""
set worst_in [lindex $in_setup 0]
set worst_out [lindex $out_setup 0]
say [format "worst setup slack  into stall_q %.1f ps from %s, out of stall_q %.1f ps to %s" \
    [dict get $worst_in slack] [dict get $worst_in start] [dict get $worst_out slack] [dict get $worst_out end]]
say ""
say "Timing exceptions of both modes"
foreach line $exception_lines {
    say $line
}
foreach line $evidence_lines {
    say "  $line"
}
say ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
say "stall_q report: $exception_count exceptions, $failures on the stall path, $reset_bounds on the asynchronous reset alone: $verdict"

puts $report ""
puts $report "Worst setup paths into and out of stall_q, func mode"
puts $report $path_text
close $report
exit [expr {$failures ? 1 : 0}]
