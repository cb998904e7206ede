# Core clock skew over the register and SRAM clock pins, at each corner

source flow/common.tcl

proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Figures also go to SKEW_REPORT, apart from the tool's own messages.
set report_file [from_env SKEW_REPORT ""]
if {$report_file ne ""} {
    file delete $report_file
}

proc say {line} {
    puts $line
    if {$::report_file ne ""} {
        set channel [open $::report_file a]
        puts $channel $line
        close $channel
    }
}

proc give_up {reason} {
    say "core clock skew: cannot run: $reason"
    say "core clock skew: FAIL"
    exit 2
}

set clock_name core_clk
set layout [from_env SKEW_LAYOUT ""]
set limit [from_env SKEW_LIMIT_PS 80]
set listed [from_env SKEW_LISTED 5]
if {$layout eq "" || ![file isfile $layout]} {
    give_up "no layout at '$layout' (set SKEW_LAYOUT to a DEF or ODB)"
}
if {![string is double -strict $limit] || ![string is integer -strict $listed] || $listed < 1} {
    give_up "SKEW_LIMIT_PS '$limit' or SKEW_LISTED '$listed' is not a number"
}

# Extracted parasitics beside the layout win over estimates; a SPEF named
# outright must exist.
set spef [from_env SKEW_SPEF [file rootname $layout].spef]
if {[from_env SKEW_SPEF ""] ne "" && ![file isfile $spef]} {
    give_up "no SPEF at $spef"
}

# layout and parasitics
load_libraries
set reader [expr {[file extension $layout] eq ".odb" ? "read_db" : "read_def"}]
if {[catch {$reader $layout} error]} {
    give_up "$reader $layout: $error"
}
set ::clock_tree_built 1
read_constraints $sdc_func

if {[file isfile $spef]} {
    if {[catch {read_spef $spef} error]} {
        give_up "read_spef $spef: $error"
    }
    set parasitics "from $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sinks
set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
    give_up "no clock $clock_name in $sdc_func"
}
if {[llength [all_registers -fall_clock $clock]]} {
    give_up "registers on the falling edge of $clock_name, which this check does not time"
}
set sinks {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend sinks [list $pin [expr {[get_property [$pin instance] ref_name] in $macro_masters}]]
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set sram_sinks [llength [lsearch -all -index 1 $sinks 1]]
if {![llength $sinks]} {
    give_up "no register clock pins on $clock_name"
}
if {$sram_sinks == 0 || $sram_sinks != $macro_count} {
    give_up "$sram_sinks SRAM clock pins on $clock_name, but the layout holds $macro_count macros"
}

say "core clock skew: $clock_name in func mode, $layout, parasitics $parasitics"
say "[llength $sinks] clock pins, $sram_sinks of them on SRAMs"

# arrivals and spread by corner
# We take a pin's arrival as the mean of its early and late arrival, the figure
# that the tree stage aims the SRAM offset with, so both read on one scale.
set worst_corner ""
set worst_spread -1
foreach corner $corner_names {
    set arrivals {}
    foreach sink $sinks {
        lassign $sink pin is_sram
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp -line "^\\($clock_name \\^\\) r (\\S+):(\\S+) f ---:---\$" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            give_up "unparsed $clock_name arrival at [get_full_name $pin] ($corner): [string trim $text]"
        }
        set arrival [expr {($early + $late) / 2.0}]
        lappend arrivals [list $arrival [get_full_name $pin] $is_sram]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set flops [lsearch -all -inline -index 2 $arrivals 0]
    set srams [lsearch -all -inline -index 2 $arrivals 1]

    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set spread [expr {$latest - $earliest}]
    set flop_spread [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap entry $flops { lindex $entry 0 }]] / [llength $flops]}]
    set sram_offsets [lmap entry $srams { expr {[lindex $entry 0] - $flop_mean} }]
    set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    say [format "%s: spread %.1f ps over %d pins (%.1f to %.1f ps), flops alone %.1f ps, limit %s ps: %s" \
        $corner $spread [llength $arrivals] $earliest $latest $flop_spread $limit $verdict]
    say [format "%s: SRAMs %.1f to %.1f ps against the flop mean of %.1f ps" \
        $corner [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] $flop_mean]
    foreach {label entries} [list earliest [lrange $arrivals 0 [expr {$listed - 1}]] \
                                  latest [lreverse [lrange $arrivals end-[expr {$listed - 1}] end]]] {
        foreach entry $entries {
            lassign $entry arrival name is_sram
            say [format "  %-8s %8.1f ps  %s%s" $label $arrival $name [expr {$is_sram ? " (SRAM)" : ""}]]
        }
    }
    if {$spread > $worst_spread} {
        set worst_spread $spread
        set worst_corner $corner
    }
}

set verdict [expr {$worst_spread <= $limit ? "PASS" : "FAIL"}]
say [format "core clock skew: %.1f ps at %s, limit %s ps: %s" $worst_spread $worst_corner $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
