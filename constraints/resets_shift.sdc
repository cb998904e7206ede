# Reset inputs in scan shift

set fab_reset_in_core [get_pins {u_center.u_fabric_reset_sync.stage1*/D}]
set core_reset_capture [get_pins {u_core_reset.stage1*/D}]
set fab_reset_capture [get_pins {u_fab_reset.stage1*/D}]

# The fabric reset also feeds a core-domain synchronizer, a crossing in this
# mode too, bounded to half the shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_in_core 5000
# that synchronizer takes any arrival, so no hold check
set_false_path -hold -from [get_ports rst_fab_n] -to $fab_reset_in_core
# the core reset pin enters its own synchronizer, no hold check there
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_capture
# the fabric reset pin enters its own synchronizer, no hold check there
set_false_path -hold -from [get_ports rst_fab_n] -to $fab_reset_capture
