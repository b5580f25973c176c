source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# The flow carries the constraints as rewritten after synthesis, and that copy has lost the derates, so they
# are applied again from the committed file at every stage. Case analysis is not, since the flow leaves the
# shift enable free.
set constraints [open $::env(TILE_FUNC_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_timing_derate } $line]} { eval $line }
}
close $constraints
