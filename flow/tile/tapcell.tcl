# Taps 20 um apart, alternating between rows, keep every cell within 20 um of a tap, against the kit's 30 um.
tapcell -distance 20 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
