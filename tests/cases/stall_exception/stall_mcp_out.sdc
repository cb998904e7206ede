# Functional constraints with a two-cycle launch from stall_q, which the stall report must refuse

source constraints/palmela_ofe_func.sdc

set stall_launch [get_pins {u_sequencer.stall_q_r*/CLK}]
set_multicycle_path 2 -setup -from $stall_launch
set_multicycle_path 1 -hold -from $stall_launch
