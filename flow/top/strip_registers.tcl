# PORT REGISTERS INTO THEIR STRIPS
# Left to itself, the placer parks a link's buffer halfway between its pins
# and a far tile, which leaves a late port input such as tm_gnt_ready (680 ps
# of its 1250 ps outside) no time to cross the die, and spreads the port
# registers over the clock tree. Registers of the links, the credit bus, the
# weight table and the AXI slave are moved into their strips, held there,
# and the other cells are placed again around them.
source $::env(TOP_BUILD)/floorplan/areas.tcl
set strip_registers {
  west_strip  {g_tm_link*}
  east_strip  {g_xb_link* u_credit_bus*}
  south_strip {u_weight_table* u_axi_slave*}
}

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set strip ""
  dict for {name patterns} $strip_registers {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set strip $name
      }
    }
  }
  if {$strip eq ""} {
    continue
  }
  # One micron inside the strip keeps clear of the core edge and the tiles' halos.
  lassign [dict get $floorplan_areas $strip] x0 y0 x1 y1
  lassign [list [expr {$x0 + 1.0}] [expr {$y0 + 1.0}] [expr {$x1 - 1.0}] [expr {$y1 - 1.0}]] x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  lappend held $inst
}
puts "Moved [llength $held] port and table registers into their strips."

detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
