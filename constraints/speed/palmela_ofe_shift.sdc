# palmela_ofe release 1.3, scan shift: the tester's clocks, as in release 1.2

set core_period 10000
set fab_period 10000

source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports_shift.sdc
source constraints/speed/crossings.sdc
source constraints/resets_shift.sdc
