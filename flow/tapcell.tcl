# Taps every 20 um keep each cell well within 30 um of a tap. The rows in the macro
# channels are short, so their end caps, which are taps too, serve them.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
