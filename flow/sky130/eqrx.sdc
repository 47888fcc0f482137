# functional mode at the reference periods, read from the project's root
source flow/sky130/clocks.sdc
# the port budgets, which both kits share
source constraints/grades.tcl
source constraints/func/test.sdc
source constraints/func/afe.sdc
source constraints/func/mac.sdc
source constraints/func/reg.sdc
source constraints/func/crossings.sdc
