# palmela_ofe, scan shift

set core_period 10000
set fab_period 10000

source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports_shift.sdc
source constraints/crossings.sdc
source constraints/resets_shift.sdc
