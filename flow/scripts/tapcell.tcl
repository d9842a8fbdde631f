# Taps and end caps

# Taps every 25 um leave every cell within 12.5 um of one in its own row,
# well inside the 30 um that ASAP7 allows; rows stop a halo short of macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
