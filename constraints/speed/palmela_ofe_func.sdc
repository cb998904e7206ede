# palmela_ofe release 1.3, functional mode: the core clock at 1,200 MHz

set core_period 833.3
set fab_period 5000

source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/speed/crossings.sdc
source constraints/speed/resets_func.sdc
