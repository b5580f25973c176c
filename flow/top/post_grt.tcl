set ::env(CLOCK_REPORT) 5_1_grt_clock.rpt
source $::env(TOP_DIR)/report_clock.tcl
