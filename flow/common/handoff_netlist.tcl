source [file dirname [info script]]/load_layout.tcl

# NETLISTS
# The plain netlist leaves out the cells without logic, as the flow's own does. The one with supply pins keeps
# every cell, for LVS.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(NETLIST_PG)
