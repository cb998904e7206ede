# Layout settings of palmela_ofe, by stage

# design and machine
set top palmela_ofe
set threads 4
set platform $::env(PLATFORM_DIR)
set build build/pnr
set netlist build/synth/palmela_ofe.v

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeram7_256x256 fakeram_256x128}
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/ $name .lef }]
set corner_names {slow fast}
set corner_tags {slow SS fast FF}
set lib_groups {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz}
set lib_vts {L SL R}

# constraints
set sdc_layout constraints/palmela_ofe_layout.sdc
set sdc_func constraints/palmela_ofe_func.sdc
set sdc_shift constraints/palmela_ofe_shift.sdc

# floorplan
set utilization 0.54
set cell_area 9824.0
set scan_growth 1.18
set aspect 1.5
set keepout_share 0.12
set keepout_aspect 1.12
# The keep-out's south edge lines up with the north macros' south edge, so
# that the channel between the macro rows keeps its full height under it.
set keepout_north_gap 8.64
# The narrow channels round the keep-out (to the north edge, and down to the
# macros below its corners) and the strips in front of the macro pins get no
# cells from global placement, so that their tracks carry the nets that pass
# through and those that reach the pins. Global routing overflowed in each.
set channel_blockages 1
set keepout_row_margin 1.08
set macro_halo 2.0
# Strip left free of cells in front of each macro's pin edge, beyond the halo
set pin_strip 3.0
set ring_channel 16.0
set macro_orientations {ring,0 MY ring,1 R0 ring,2 MY ring,3 MY ring,4 R0 ring,5 R0 row,0 MY row,1 R0 cost,0 MY cost,1 R0}
set core_share 0.34
set core_margin 1.08
set row_height 0.27
set macro_footprint [expr {6 * (33.25 + 2 * $macro_halo) * (84.0 + 2 * $macro_halo) + 4 * (16.72 + 2 * $macro_halo) * (84.0 + 2 * $macro_halo)}]
set die_area [expr {($cell_area * $scan_growth / $utilization + $macro_footprint) / (1.0 - $keepout_share)}]
set die_height [expr {2.16 * round(sqrt($die_area / $aspect) / 2.16)}]
set die_width [expr {0.432 * round($aspect * $die_height / 0.432)}]
set keepout_height [expr {2.16 * round(sqrt($keepout_share * $die_width * $die_height / $keepout_aspect) / 2.16)}]
set keepout_width [expr {0.432 * round($keepout_share * $die_width * $die_height / $keepout_height / 0.432)}]
set keepout_x [expr {0.432 * round(($die_width - $keepout_width) / 2 / 0.432)}]
set keepout_y [expr {2.16 * round(($die_height - $keepout_north_gap - $keepout_height) / 2.16)}]
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_sides M6
set pin_layer_south M5
set west_pins {feat_*}
set east_pins {flow_* status_*}
set south_pins {clk_* rst_* gyro_* scan_* test_mode}

# power grid
set rail_width 0.018
set strap_m5 {0.12 2.16}
set strap_m6 {0.288 4.32}
set strap_m7 {0.544 8.64}
set strap_m8 {1.6 10.8}
set strap_m9 {1.6 10.0}
set keepout_ring {1.6 1.0 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}
set bump_size 16.0
set bump_pitch 40.0
set bump_offset 20.0
set supply_volts 0.63

# scan
set scan_chains 16
set scan_fabric_chains 1
set scan_clock_ports {clk_core clk_fab}
set scan_port_buffer BUFx2_ASAP7_75t_L
set reset_ports {rst_core_n rst_fab_n}
# A reset pin may also feed data synchronizers, which are scanned like any flop.
set reset_sync_pattern {u_*_reset.stage1*}

# placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_SL}

# clock tree
set cts_buffer {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Leaves drive at most 24 clock pins at a slew of 50 ps, which keeps the tree
# at 11 levels against 14 at the libraries' own pace.
set cts_sink_cluster 24
set cts_max_slew 50
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 25
set sram_clock_ps_per_um 0.25
set sram_clock_repeat 40.0
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer_delay 20
set sram_clock_trials 5
set sram_clock_early 40
# Hold is repaired to the specification's 8 ps uncertainty alone, with no
# margin on top: the post-route repair times the extracted wires, which
# leaves no estimate to allow for (the specification, Timing plan).
set hold_margin 0
# The post-route repair aims 5 ps above the uncertainty, since its extraction
# read hold at FF 4.1 ps better than sign-off's on the run-8 layout (+0.1
# against -4.0 ps on the same shift-register paths of the segment register).
set eco_hold_margin 5
set setup_margin 0
# The kit's delay cells, barred by the *xp* pattern above, are freed for hold
# repair alone: one of them holds a scan input where two or three buffers did.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.15

# finish
set fill_cells [concat {*}[lmap vt {L SL R} { lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt } }]]
