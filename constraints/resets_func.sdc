# Reset inputs in functional mode

# Each reset pin is timed from the source of its own domain's clock, which gives
# the bounds below a start without the latency of the tree. A reset pin has no
# hold check anywhere: it is asynchronous, and the paths that synthesis merged
# with the test-mode reset mux only matter in shift mode, which times them.
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock fab_clk [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Each reset pin is asynchronous and reaches only the first stage of its
# synchronizer while test_mode is low. We bound that wire to half the period of
# its domain. The hold check is dropped above, as the synchronizer takes any
# arrival.
set core_reset_capture [get_pins {u_core_reset.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_capture 444

# The fabric reset takes the same bound, half of its own period.
set fab_reset_capture [get_pins {u_fab_reset.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_capture 2500

# The fabric reset also enters a core-domain synchronizer, so that the core
# knows of a fabric reset before any toggle change it causes. Same bound as the
# core's own reset.
set fab_reset_in_core [get_pins {u_center.u_fabric_reset_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_in_core 444
