source $::env(TILE_BUILD)/floorplan/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/tile/scan_swap.tcl
