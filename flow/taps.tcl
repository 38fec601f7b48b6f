# ==============================================================================
# taps.tcl
# Well taps and row end caps
# ==============================================================================

source flow/load.tcl
load_stage 3_pins.odb 0

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 4_taps.odb
