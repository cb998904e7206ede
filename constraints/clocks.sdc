# Clocks of palmela_ofe, in ps. The top file sets core_period and fab_period for its mode.

create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name fab_clk -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
