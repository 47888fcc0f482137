# Timing models of the block, read from the project's root. They take no
# driving cell on the inputs, because write_timing_model counts its delay into
# every arc. OpenSTA keeps a driving cell after set_drive, so the command is
# skipped while the functional constraints are read.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
source constraints/func/eqrx_150.sdc
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell

set_drive 0 [all_inputs]
