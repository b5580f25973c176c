# SCAN ENABLE TREE
# Timing-driven placement buffers the shift enable already. This pass makes sure that its 5,000 loads never
# stay on one wire, also under constraints that hold the port by case analysis, which repair otherwise skips.
repair_design -case_ports
