source $::env(PLATFORM_DIR)/setRC.tcl

# The flow carries the constraints as rewritten after synthesis, and that copy has lost the derates and the
# case analysis, so both are applied again from the committed file at every stage.
set constraints [open $::env(TILE_FUNC_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_(timing_derate|case_analysis) } $line]} { eval $line }
}
close $constraints
