source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices every signal wire as an average of M2 to M7 (32 ohm/um).
# The top's long nets can only cross a tile on its free M6 bands or on M7, and
# its short nets in the strips are few ohms either way, so signal wires are
# estimated on M6 across and M7 up (12 ohm/um). With the average the long
# buses got chains of x2 buffers that the real wire does not need.
set_wire_rc -signal -layers {M6 M7}
