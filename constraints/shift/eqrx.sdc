# scan shift mode, read from the project's root
source constraints/shift/clocks.sdc
source constraints/shift/test.sdc
source constraints/shift/ports.sdc

# The crossings and resets are bounded as in functional mode, at the shift period.
source constraints/func/crossings.sdc
