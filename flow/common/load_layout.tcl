# LIBRARIES OF ONE CORNER
# The earliest library of each group is taken, as the flow and the tile's views do.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(LAYOUT_CORNER)]} {
  foreach vt $::env(LAYOUT_VT_LIST) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(LAYOUT_CORNER)_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
  }
}

# ROUTED LAYOUT
# Views are made from the DEF that sign-off checked, never from the flow's database, which holds routing
# obstructions that the DEF has dropped.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
}
