source $::env(FLOW_SETUP_TCL)

# rows cut around the macros by their keep-out, then taps at the kit's spacing
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $remap::halo \
  -halo_width_y $remap::halo
