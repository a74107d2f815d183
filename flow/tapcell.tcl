# Taps and end caps

# Rows stop one halo short of every SRAM; taps every 24 um keep each cell within the kit's 30 um.
tapcell \
  -distance 24 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
