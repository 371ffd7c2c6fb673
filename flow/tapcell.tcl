source flow/setup.tcl
open_stage

# WELL TAPS
# The halo keeps rows, and so cells, off the macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
