# Reset inputs of release 1.3 in functional mode, bounded by the periods of
# the capturing domains as in release 1.2

# The reset pins are asynchronous. They start from the ideal clock of their
# own domain, so that the bounds below have a start, and every path from them
# is bounded and has no hold check. Each reaches the first stage of its
# synchronizers, bounded to half the period of the capturing domain.
# Synthesis merged the test-mode reset mux into other logic, which leaves paths
# from the pins into ordinary flops that are dead while test_mode is low; they
# get one period of the domain.
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock fab_clk [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $fab_period

set core_reset_capture [get_pins {u_core_reset.stage1*/D}]
# core reset into its synchronizer, half a core period
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_capture [expr {$core_period / 2.0}]

set fab_reset_capture [get_pins {u_fab_reset.stage1*/D}]
# fabric reset into its synchronizer, half a fabric period
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_capture [expr {$fab_period / 2.0}]

# The fabric reset also enters a core-domain synchronizer, so that the core
# knows of a fabric reset before any toggle change it causes.
set fab_reset_in_core [get_pins {u_center.u_fabric_reset_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_in_core [expr {$core_period / 2.0}]
