source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices every signal wire as an average of M2 to M7 (32 ohm/um).
# The top's long nets can only cross a tile on its free M6 bands or on M7, and
# its short nets in the strips are few ohms either way, so signal wires are
# estimated on M6 across and M7 up (12 ohm/um). With the average the long
# buses got chains of x2 buffers that the real wire does not need.
set_wire_rc -signal -layers {M6 M7}

# The clock runs up the channels on M5 (19 ohm/um), where the platform
# assumes 51.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis. The
# values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
