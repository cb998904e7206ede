# palmela_ofe, functional mode

set core_period 888.9
set fab_period 5000

source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
source constraints/resets_func.sdc
