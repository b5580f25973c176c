read_db $::env(EXPORT_ODB)
if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_NETLIST)
}
