# functional mode of the 133 MHz grade, read from the project's root
set ::eqrx_grade 133
source constraints/func/functional.sdc
