# Rows stop a keep-out (SRAM_KEEPOUT) short of every SRAM, so no cell
# crowds a bank's edge or its pins.
set keepout $::env(SRAM_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout
