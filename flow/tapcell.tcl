# Rows are cut back by the macro halo, so no cell stands in a halo.
tapcell -distance $::env(NBU_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(NBU_MACRO_HALO) \
    -halo_width_y $::env(NBU_MACRO_HALO)
