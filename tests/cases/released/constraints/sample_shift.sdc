source constraints/sample_clocks.sdc
source /opt/signoff/sdc.tcl
set_case_analysis 1 [get_ports scan_en]
