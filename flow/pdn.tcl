# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The TopMetal2 straps run the whole length of the strip
# and are the block's supply pins. They are 10 um wide, so neighbours keep
# 40 um apart, well over the 5 um that TM2.bR asks of wide parallel lines.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -spacing 40.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps, narrow since signals share the layer. They make a grid of
# their own on the same TopMetal1 straps: inside the standard cell grid,
# pdngen takes Metal5 for the layer that the rails must reach and stops with
# PDN-0179. Each strap must be centred on a Metal1 rail of its own net, or
# the other net's rail-to-TopMetal1 stacks short to it on Metal5. The first
# strap (VSS) goes on the VSS rail six rows up, found from the first row.
set first_row [lindex [[ord::get_db_block] getRows] 0]
set row_height [expr {[[$first_row getSite] getHeight] / 1000.0}]
set strap_offset [expr {6 * $row_height}]
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.0 -pitch [expr {14 * $row_height}] -offset $strap_offset -spacing [expr {7 * $row_height - 1.0}]
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid. Metal5 straps cross every bank's Metal4 VDD!, VDDARRAY! and VSS!
# pins, with a pair every 20 um so that both the periphery's VDD! and the
# array's VDDARRAY! are met, and reach up to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 20.0 -offset 5.0 -spacing 8.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
