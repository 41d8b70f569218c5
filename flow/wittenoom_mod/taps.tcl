# Well taps

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pins

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
