# Synthesis of palmela_ofe; the make include passes the settings through the environment.

set platform $env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set threads $env(THREADS)

set_thread_count $threads

# cell libraries, slow corner
foreach vt {L SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
        read_liberty $nldm/asap7sc7p5t_[subst $group]
    }
}

# regular-Vt buffers and clock gates for the port drivers and the instantiated gates
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAMs last, since the first library sets the units
foreach macro $env(MACRO_NAMES) {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops stay low-Vt and must have a scan twin, so plain DFFHQN is the only register.
# Scan flops and clock gates come in by the layout and the RTL, never by mapping.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
    SDF* ICG*
    DFFHQN*_ASAP7_75t_SL
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The inner stages guide the equivalence checker and leave the netlist as it is.
set stage_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
    file delete -force $env(SYNTH_STAGES)
    set stage_options [list -stages $env(SYNTH_STAGES)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$stage_options

report_results
report_cell_usage -flat > $env(SYNTH_REPORTS)/cell_usage.txt
report_design_area > $env(SYNTH_REPORTS)/area.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
write_netlist $env(SYNTH_NETLIST)
