# functional mode of the 150 MHz grade, read from the project's root
set ::eqrx_grade 150
source constraints/func/functional.sdc
