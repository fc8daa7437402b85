# Well taps, with the rows cut back to the SRAM halos
# The halo is the only keep-out around the macros. The channels keep their
# rows so that capture and write registers can sit beside the pins.
set halo $::env(TCC_MACRO_HALO)
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo
