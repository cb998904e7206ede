# Functional constraints with a two-cycle capture at stall_q, which the stall report must refuse

source constraints/palmela_ofe_func.sdc

set stall_capture [get_pins {u_sequencer.stall_q_r*/D}]
set_multicycle_path 2 -setup -to $stall_capture
set_multicycle_path 1 -hold -to $stall_capture
