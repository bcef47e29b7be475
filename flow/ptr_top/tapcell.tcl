# Row pieces under 14 um, in the columns between tiles and east of the array, are dropped: they are too
# short to hold a tap within reach of every site, and the top needs no cells there.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14
