# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BANDS OVER THE TILES
# The free M6 bands of the tiles carry the top's east-west buses, so no M5 or
# M6 strap of the strips and channels may cross a tile. Obstructions over the
# tiles cut those straps, and are removed again once the grid is built
# (flow/top/pdn_release.tcl).
set block [ord::get_db_block]
set ::tile_strap_cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fsched_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend ::tile_strap_cuts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# TOP GRID
# M8 and M9 carry the bump current across the die. VDD and VSS straps
# alternate every 2.8 um, so every bump pad covers straps of its own net.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 2.0

# M7 comes down to the tiles' M6 pins and to the M6 straps of the strips and
# channels, and leaves about 80% of its tracks to the north-south buses.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# Strips and channels: rails on M1 and M2, straps on M5 and M6. The tiles and
# the SRAM cut them.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.576
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.576

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the spacing rules of the kit: V6 cuts
# must stand 0.34 um apart across the strap, and V8 cuts 0.114 um.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
define_pdn_grid -macro -cells fsched_tile -name tiles -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# WEIGHT-TABLE SRAM
# The SRAM draws its 4 mW and Liberty's clock power through one corner of the
# south strip, and the strip's grid gave it the worst static drop of the top
# (9.1 mV, 1.45%). Its own grid doubles the M5 straps that cross its M4 rails
# and replaces the strip's M6 straps over it with twice as many, each joined
# to the M7 straps above.
define_pdn_grid -macro -cells fakeram7_128x64 -name sram -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.576
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
