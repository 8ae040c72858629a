# Taps and row ends

# Rows are cut one halo away from every macro. The tap distance of 25 um keeps every cell well within
# the kit's 30 um of a tap, and the end caps are tap cells too, so short rows beside macros get their own.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM)
