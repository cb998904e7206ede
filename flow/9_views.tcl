# Views of the finished block, one corner and one mode a session

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set layout $::env(VIEW_LAYOUT)
set views $::env(VIEW_DIR)
set corner_names [list $corner]
set corner_tags [list $corner $corner]
file mkdir $views/reports

# Parasitics are extracted from the routed DEF by OpenROAD's extractor, as
# sign-off does, so that the views carry the sign-off parasitics. The router's
# own extraction of run 5 held 8% more wire capacitance. The kit's rules have
# one model, so the SS, TT and FF files are the same extraction.
if {$mode eq "extract"} {
    load_libraries
    read_def $layout/8_finish.def
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach name {SS TT FF} {
        write_spef $views/${top}_$name.spef
    }
    exit
}

load_stage $layout/8_finish.odb

# abstract and netlist
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    write_verilog $views/$top.v
}

set spef $views/${top}_$corner.spef
read_spef $spef
set ::clock_tree_built 1

# The project's SDC as one list of lines, with its own sourced files in place
proc flat_sdc {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend lines {*}[flat_sdc $inner]
        } else {
            lappend lines $line
        }
    }
    return $lines
}

# The model is written from a copy of the functional SDC without its
# set_driving_cell lines, since the writer counts the clock port's driver into
# every arc. The top puts its own drivers in front of the ports.
if {$mode eq "model"} {
    set reduced $views/${top}_func_model_$corner.sdc
    set channel [open $reduced w]
    set dropped 0
    foreach line [flat_sdc $sdc_func] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        puts $channel $line
    }
    close $channel
    if {$dropped == 0} {
        error "no set_driving_cell line in $sdc_func to leave out"
    }
    read_constraints $reduced
    write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib.part
    file rename -force $views/${top}_$corner.lib.part $views/${top}_$corner.lib
    exit
}

read_constraints [set sdc_$mode]
if {$corner eq "SS"} {
    write_sdc -map_hpins $views/${top}_$mode.sdc
}

# timing report: summaries, then the ten worst paths each way
set report $views/reports/timing_${mode}_$corner.rpt
set channel [open $report.part w]
puts $channel "$top timing, mode $mode, corner $corner, layout $layout/8_finish.odb, parasitics $spef\n"
foreach {label side} {setup max hold min} {
    with_output_to_variable worst { report_worst_slack -$side -digits 2 }
    with_output_to_variable total { report_tns -$side -digits 2 }
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $channel "$label: [string trim $worst], [string trim $total], $failing failing endpoints"
}
puts $channel ""
with_output_to_variable groups { report_check_types -max_delay -min_delay -digits 2 }
puts $channel $groups
foreach side {max min} {
    with_output_to_variable paths { report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance} -digits 2 }
    puts $channel $paths
}

# the ten worst paths between registers, ports aside
puts $channel "Worst paths between registers\n"
set worst [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange [lsort -real -index 0 [lmap path $worst { list [get_property $path slack] $path }]] 0 9] {
    lassign $path slack path
    puts $channel [format "%-56s %-56s %8.2f" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
}
puts $channel ""
with_output_to_variable paths { report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 2 }
puts $channel $paths
close $channel
file rename -force $report.part $report
