source constraints/func/clocks.sdc
source constraints/func/test.sdc
source constraints/func/afe.sdc
source constraints/func/mac.sdc
source constraints/func/reg.sdc
source constraints/func/crossings.sdc
