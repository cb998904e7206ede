# Stage 3: swap the flops for scan flops

source flow/common.tcl
load_stage $build/2_power.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Flops whose data pins this net reaches through buffers and inverters.
proc flops_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[string match DFF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# The reset synchronizers stay plain: we find their two stages from the reset
# ports, as their names follow the RTL.
set excluded {}
foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "reset port $port is missing or drives nothing"
    }
    set first {}
    foreach flop [flops_behind [$bterm getNet]] {
        if {[string match $reset_sync_pattern [$flop getName]]} {
            lappend first $flop
        }
    }
    if {[llength $first] != 1} {
        error "reset port $port reaches [llength $first] reset synchronizer flops, expected one first stage"
    }
    set second [flops_behind [output_net [lindex $first 0] QN]]
    if {[llength $second] != 1} {
        error "the first stage of $port feeds [llength $second] flops, expected one second stage"
    }
    lappend excluded {*}$first {*}$second
}

set enable_bterm [$block findBTerm scan_en]
if {[$enable_bterm getNet] eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_bterm connect $enable_net
} else {
    set enable_net [$enable_bterm getNet]
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    if {$inst in $excluded} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $excluded] reset synchronizer flops kept"
if {$swapped == 0} {
    error "no flop was swapped"
}

global_connect
write_stage 3_scan_swap
