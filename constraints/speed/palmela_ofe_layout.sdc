# palmela_ofe release 1.3 for synthesis and layout: functional clocks with scan_en free

set scan_enable_free 1
source constraints/speed/palmela_ofe_func.sdc
