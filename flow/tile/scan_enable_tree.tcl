# SCAN ENABLE TREE
# Repair leaves the nets of ports under case analysis alone unless told, and the shift enable is held low here.
# Timing-driven placement buffers it already; this pass makes sure its 5,000 loads never stay on one wire.
repair_design -case_ports
