# Reset inputs in scan shift

# The fabric reset also feeds a core-domain synchronizer, a crossing in this
# mode too. We bound it to half the shift period and drop the hold check, as
# the synchronizer takes any arrival.
set fab_reset_in_core [get_pins {u_center.u_fabric_reset_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_in_core 5000
set_false_path -hold -from [get_ports rst_fab_n] -to $fab_reset_in_core
