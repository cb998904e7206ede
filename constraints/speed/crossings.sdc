# Fabric to core crossings of release 1.3, bounded by the core period of the
# mode (833.3 ps in functional mode) in place of release 1.2's fixed 444 and
# 889 ps

# The gyro toggle enters the two-flop synchronizer. We bound its wire to half a
# core period so that the first stage keeps the rest of the cycle to resolve, and
# drop the hold check, which has no meaning between unrelated edges.
set toggle_capture [get_pins {u_center.u_toggle_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to $toggle_capture [expr {$core_period / 2.0}]
set_false_path -hold -from [get_clocks fab_clk] -to $toggle_capture

# The held gyro word is sampled by the core only after the toggle has passed both
# synchronizer stages and the edge detector, two core periods at least. One core
# period on the data wires keeps it settled before that sample.
set gyro_capture [get_pins {u_center.rate_q*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to $gyro_capture $core_period
set_false_path -hold -from [get_clocks fab_clk] -to $gyro_capture
