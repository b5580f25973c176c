set ::env(CORNER_REPORT) 5_1_grt_corners.rpt
source $::env(PROJECT_ROOT)/flow/tile/report_corners.tcl
