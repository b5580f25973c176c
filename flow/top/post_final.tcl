# EXTRACTED TIMING AT EACH CORNER
# The final report reads the parasitics once, for one corner, which leaves
# hold at the fast corner a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::env(CLOCK_REPORT) 6_final_clock.rpt
source $::env(TOP_DIR)/report_clock.tcl
