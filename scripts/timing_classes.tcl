# Endpoints within a slack limit at one corner, for the histogram by class of
# scripts/timing_classes.py, and the worst paths in full.
#
#   TIMING_LAYOUT  final DEF          TIMING_SPEF  parasitics of the corner
#   TIMING_SDC     constraints        TIMING_CORNER SS, TT or FF
#   TIMING_CHECK   setup or hold      TIMING_LIMIT  slack limit in ps
#   TIMING_OUT     TSV of endpoints (the worst paths go beside it, .rpt)
#
# It exits non-zero, with the reason, on a missing input or a failed read.

source flow/common.tcl

proc give_up {reason} {
    puts "timing classes: cannot run: $reason"
    exit 2
}

foreach name {TIMING_LAYOUT TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_CHECK TIMING_LIMIT TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set layout $::env(TIMING_LAYOUT)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set corner $::env(TIMING_CORNER)
set check $::env(TIMING_CHECK)
set limit $::env(TIMING_LIMIT)
set out $::env(TIMING_OUT)
if {$corner ni {SS TT FF}} { give_up "TIMING_CORNER is $corner" }
if {$check ni {setup hold}} { give_up "TIMING_CHECK is $check" }
if {![string is double -strict $limit]} { give_up "TIMING_LIMIT is $limit" }
foreach file [list $layout $spef $sdc] {
    if {![file isfile $file]} { give_up "no file $file" }
}

# one corner a session
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach vt $lib_vts {
    foreach group $lib_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }
if {[catch {read_def $layout} error]} { give_up "read_def $layout: $error" }
if {[catch {read_spef $spef} error]} { give_up "read_spef $spef: $error" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { give_up "read_sdc $sdc: $error" }
set_propagated_clock [all_clocks]

set min_max [expr {$check eq "setup" ? "max" : "min"}]
proc object_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name $pin]
}
proc master_of {pin} {
    if {[get_property $pin is_port]} { return port }
    return [get_property [get_property $pin instance] ref_name]
}

# every constrained endpoint, to count them
set all_ends [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
set count 0
set worst {}
set handle [open $out.new w]
puts $handle "slack_ps\tstart\tstart_master\tend\tend_master\tstart_clock\tend_clock"
foreach end $all_ends {
    incr count
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack > $limit} { continue }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $handle [join [list [format %.1f $slack] [object_name $start] [master_of $start] \
        [object_name $finish] [master_of $finish] [get_name $start_clock] [get_name $end_clock]] "\t"]
}
close $handle
file rename -force $out.new $out
puts "timing classes: $corner $check: $count endpoints timed, limit $limit ps"

# worst 20 paths in full
sta::redirect_file_begin [file rootname $out].rpt
report_checks -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_worst_slack -$min_max -digits 1
