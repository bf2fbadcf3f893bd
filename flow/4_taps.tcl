source flow/common.tcl
open_stage 3_power

# TAPS AND END CAPS
# The rows beside each SRAM are cut with the same halo as in the floorplan, so every piece gets taps.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y
global_connect

save_stage 4_taps
