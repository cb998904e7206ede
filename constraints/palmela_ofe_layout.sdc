# palmela_ofe for synthesis and layout: functional clocks with scan_en free

set scan_enable_free 1
source constraints/palmela_ofe_func.sdc
