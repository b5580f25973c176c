foreach cut $::tile_strap_cuts {
  odb::dbObstruction_destroy $cut
}

# Each supply net must be one piece. Its feed points are the bumps, which
# only sign-off knows, so the check does not ask for pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
