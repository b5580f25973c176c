# LIBRARIES OF ONE CORNER
# The earliest library of each group is taken, as the flow and the tile's views do.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(LAYOUT_VT_LIST) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(LAYOUT_CORNER)_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}

# ROUTED LAYOUT
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
