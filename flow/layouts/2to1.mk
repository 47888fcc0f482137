# The derivative in a 2:1 slot, laid out from the base's synthesized
# netlist with the same macros, clocks, budgets and layers. Its synthesis
# results are the base's, copied by make base-netlist.

# Outline: the strip's core area, sized at RTL freeze from the frozen
# netlist at 52%, in a 2:1 core on the site and row grid, with the strip's
# margins to the die (doc/floorplan.rst)
export DIE_AREA = 0 0 2302.625 1154.115
export CORE_AREA = 2.4 3.78 2300.16 1149.12

# SRAM rows along the long edges, each listed from the east core edge
export SRAM_ROW_NORTH = u_survivor/u_bank1 u_survivor/u_bank0 u_capture/u_bank0
export SRAM_ROW_SOUTH = u_survivor/u_bank3 u_survivor/u_bank2 u_capture/u_bank1

# Region plan (flow/regions.tcl): the regions follow each other along the
# band between the rows.
export REGION_PLAN = band

# setup repair passes after legalizing (flow/repair.tcl)
export PLACE_REPAIR_PASSES = 3

# Clock wire corrections by class, fitted on the derivative's first route,
# whose tree was balanced on the strip's table
export CLOCK_WIRE_TABLE = $(flow)/layouts/2to1_clock_wire.tsv

# branches with a load further than this from the trunk (um) keep their
# driver at their centre, behind a tap buffer on the trunk
export CLOCK_STUB_LIMIT = 700

# grades signed off on this layout, and the modes of the clock slew check
export LAYOUT_GRADES = 150
export LAYOUT_CONFIGS = eqrx_2to1_150
export LAYOUT_CHECK_MODES = func_150 constraints/func/eqrx_150.sdc shift constraints/shift/eqrx.sdc
