# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RESERVED BANDS AND PICK COLUMNS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set bands [lsort -real -index 0 $bands]
set period [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]

# GRID
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The pick of each scheduler lands near the middle of its quarter, a quarter and three quarters across the tile.
# Five more straps there halve the M5 pitch, since the picks draw the most current and clock buffers crowd round them.
foreach centre {0.25 0.75} {
  set offset [expr {3.0 + 5.4 * (round(($centre * $core_width - 3.0) / 5.4) - 2)}]
  add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 5
}

# M6 straps stand only in the gaps between the reserved bands, two pairs in each inner gap and one in each edge gap.
set first_gap [expr {[lindex $bands 0 1] - $core_y}]
set gap [expr {$period - ([lindex $bands 0 1] - [lindex $bands 0 0])}]
foreach share {0.25 0.65} {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [expr {$first_gap + $share * $gap}]
}
set edge_gap [expr {[lindex $bands 0 0] - $core_y}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [expr {0.3 * $edge_gap}] -number_of_straps 1

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
