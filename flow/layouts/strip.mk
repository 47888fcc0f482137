# The 4:1 strip of releases 1.0 to 1.4. Metal-only changes are mapped onto
# the routed database of a released layout, so a change here makes a new
# full-layer layout.

# Outline, fixed at RTL freeze from 52% utilization of the frozen netlist
# (doc/floorplan.rst) and set on the site grid so that a later netlist
# cannot move it. The core stands 2.4 to 5 um inside the die, on whole sites
# and rows.
export DIE_AREA = 0 0 3258.785 817.695
export CORE_AREA = 2.4 3.78 3256.32 812.7

# SRAM rows along the long edges, each listed from the east core edge
export SRAM_ROW_NORTH = u_survivor/u_bank1 u_survivor/u_bank0 u_capture/u_bank1 u_capture/u_bank0
export SRAM_ROW_SOUTH = u_survivor/u_bank3 u_survivor/u_bank2

# Region plan (flow/regions.tcl): the equalizer region reaches the survivor
# banks under the capture row, the carrier region starts at the survivor
# banks and the decoder region is centred on them.
export REGION_PLAN = strip

# Setup repair passes after legalizing (flow/repair.tcl). With two, the
# mended netlist's carrier loop stood at -0.385 ns after the second pass and
# the clock tree stage found 44 chained single buffers left on failing
# paths, so a third pass bypasses chains after legalizing and repairs again,
# as on the derivative.
export PLACE_REPAIR_PASSES = 3

# clock wire corrections by class, fitted on this layout
export CLOCK_WIRE_TABLE = $(flow)/layouts/strip_clock_wire.tsv

# grades signed off on this layout, and the modes of the clock slew check
export LAYOUT_GRADES = 133 150
export LAYOUT_CONFIGS = eqrx eqrx_150
export LAYOUT_CHECK_MODES = func constraints/func/eqrx.sdc func_150 constraints/func/eqrx_150.sdc shift constraints/shift/eqrx.sdc
