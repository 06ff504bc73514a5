# Rows stop 2 um short of the SRAMs, which leaves the via room at their pins. Taps 25 um apart in
# a checkerboard keep every cell well within the kit's 30 um of a tap, channel rows included,
# since each short row also gets a tap at both ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
