# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
# The kit holds a second, later SIMPLE library at FF, and the flow times with the earlier one, so the
# view takes the earliest library of each group as well.
foreach vt $::env(ABSTRACT_VT_LIST) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(ABSTRACT_CORNER)_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_db $::env(ABSTRACT_ODB)
# CI has only the placed tile, whose wires are estimated.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# The timing model would count the ports' driving cell into every arc, and the top derates the model's arcs
# itself, so those lines are left out here.
set ::clock_tree_built 1
set constraints [open $::env(ABSTRACT_SDC)]
set lines [split [read $constraints] "\n"]
set lines [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
set lines [lsearch -all -inline -not -glob $lines "set_timing_derate *"]
close $constraints
eval [join $lines "\n"]
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name fsched_tile_$::env(ABSTRACT_ROLE) $::env(ABSTRACT_LIB)

if {![info exists ::env(ABSTRACT_LEF)]} { exit }

# BLOCKAGES FOR THE TOP
# The M6 bands are blocked only for the tile's own router. The top may use them and nothing else of M1 to M6,
# so the abstract closes M1 to M5 over the die, short of the edge pins, and M6 between the bands, beside its straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [$box yMin] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
set edge [ord::microns_to_dbu $::env(ABSTRACT_EDGE)]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]
}

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      lappend straps [list [$wire yMin] [$wire yMax]]
    }
  }
}
set gap [ord::microns_to_dbu 0.1]
set edges [list 0]
foreach band [lsort -integer -index 0 $bands] { lappend edges [lindex $band 0] [lindex $band 1] }
lappend edges $height
foreach {low high} $edges {
  set start $low
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap bottom top
    if {$top <= $low || $bottom >= $high} continue
    if {$bottom - $gap > $start} {
      odb::dbObstruction_create $block [$tech findLayer M6] $edge $start [expr {$width - $edge}] [expr {$bottom - $gap}]
    }
    set start [expr {$top + $gap}]
  }
  if {$start < $high} {
    odb::dbObstruction_create $block [$tech findLayer M6] $edge $start [expr {$width - $edge}] $high
  }
}
# Shapes are not grown, since growth would close the gaps left beside the straps.
write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_LEF)

# CUTS IN THE OPEN EDGE BAND
# The abstract carries no cut layer, so the top's router could drop a via on a pin's wire beside one of the
# tile's own vias in the band. Every cut within reach of the band is listed for the abstract's obstructions.
set reach [expr {$edge + [ord::microns_to_dbu 0.1]}]
set cuts [open $::env(ABSTRACT_CUTS) w]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "CUT"} {
        continue
      }
      set x0 [expr {$x + [$box xMin]}]
      set y0 [expr {$y + [$box yMin]}]
      set x1 [expr {$x + [$box xMax]}]
      set y1 [expr {$y + [$box yMax]}]
      if {$x0 < $reach || $y0 < $reach || $x1 > $width - $reach || $y1 > $height - $reach} {
        puts $cuts [format "%s %.3f %.3f %.3f %.3f" [$layer getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
          [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
          continue
        }
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        if {$x0 < $reach || $y0 < $reach || $x1 > $width - $reach || $y1 > $height - $reach} {
          puts $cuts [format "%s %.3f %.3f %.3f %.3f" [$layer getName] [ord::dbu_to_microns $x0] \
            [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
      }
    }
  }
}
close $cuts
