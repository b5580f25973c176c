# PORT CELLS INTO THEIR STRIPS
# Left to itself, the placer parks a link's registers halfway between its pins
# and a far tile, which leaves a late port input such as tm_gnt_ready (680 ps
# of its 1250 ps outside) no time to cross the die. Each link's registers and
# the logic between them and its pins are fenced into the band of its own
# pins, the credit bus into the east strip beside the middle channel, and the
# table and AXI registers into the south strip.
source $::env(TOP_BUILD)/floorplan/areas.tcl

# One micron inside a strip keeps clear of the core edge and the tiles' halos.
proc inset {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + 1.0}] [expr {$y0 + 1.0}] [expr {$x1 - 1.0}] [expr {$y1 - 1.0}]]
}

# The link fences take three quarters of the west and east strips on the pin
# side. The quarter beside the tiles stays free for the inverters, repeaters
# and hold buffers between the links and the tiles, which were pushed into the
# middle channel when the fences took the whole strip. A pin-side half was
# full once the grant and dequeue buffers grew to six entries, and left no
# room for the hold buffers of the port inputs.
proc pin_side {box side} {
  lassign $box x0 y0 x1 y1
  set width [expr {0.75 * ($x1 - $x0)}]
  return [expr {$side eq "west" ? [list $x0 $y0 [expr {$x0 + $width}] $y1] : [list [expr {$x1 - $width}] $y0 $x1 $y1]}]
}

# GROUPS
# Each group is a box in um and the registers that belong in it.
set block [ord::get_db_block]
set boxes {}
set members {}
set bus_widths {}
lassign [dict get $floorplan_areas middle_channel] - middle_low - middle_high
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_(tm|xb)_link\\?\[(\d+)\\?\]} $name -> side port]} {
    set strip [expr {$side eq "tm" ? "west" : "east"}]
    lassign [pin_side [inset [dict get $floorplan_areas ${strip}_strip]] $strip] x0 - x1 -
    lassign [dict get $port_bands $port] y0 y1
    set key ${side}_$port
  } elseif {[string match u_credit_bus* $name]} {
    # Between the bands of crossbar ports 7 and 8.
    lassign [pin_side [inset [dict get $floorplan_areas east_strip]] east] x0 - x1 -
    set y0 $middle_low
    set y1 $middle_high
    set key credit_bus
  } elseif {[string match u_weight_table* $name] || [string match u_axi_slave* $name]} {
    # The lower half, which leaves the upper half to the clock roots and buffers.
    lassign [inset [dict get $floorplan_areas south_strip]] x0 y0 x1 y1
    set y1 [expr {($y0 + $y1) / 2}]
    set key south_strip
  } else {
    continue
  }
  dict set boxes $key [list $x0 $y0 $x1 $y1]
  dict lappend members $key $inst
}

# PORT LOGIC
# The logic between a link's pins and its registers (tm_gnt_ready into the
# grant buffer, the buffer's output mux) joins the link's group, so that it
# stays beside the pins and not halfway to the tile.
proc port_cone {bterm} {
  set cone {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} {
          continue
        }
        if {$forward && [$iterm isInputSignal]} {
          dict set cone $inst 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {!$forward && [$iterm isOutputSignal]} {
          dict set cone $inst 1
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cone]
}

foreach bterm [$block getBTerms] {
  if {![regexp {^(tm|xb)_\w+\[(\d+)\]$} [$bterm getName] -> side bit]} {
    continue
  }
  # Bit b of a bus of width W belongs to port b / W.
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  if {![dict exists $bus_widths $bus]} {
    set width 0
    foreach other [$block getBTerms] {
      if {[string match "$bus\\\[*" [$other getName]]} {
        incr width
      }
    }
    dict set bus_widths $bus [expr {$width / 16}]
  }
  set key ${side}_[expr {$bit / [dict get $bus_widths $bus]}]
  foreach inst [port_cone $bterm] {
    if {[lsearch -exact [dict get $members $key] $inst] < 0} {
      dict lappend members $key $inst
    }
  }
}

# FENCES
set fenced 0
dict for {key insts} $members {
  lassign [lmap value [dict get $boxes $key] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block fence_$key]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region fence_$key]
  foreach inst $insts {
    $group addInst $inst
    incr fenced
  }
}
puts "Fenced $fenced link, credit-bus, table and AXI cells in [dict size $members] regions."

# The macro step leaves soft blockages, which admit only buffers, in the
# strips beside the mirrored row. The link fences there need those rows, so
# soft blockages that meet a fence are removed. Those in the channels stay.
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    if {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] &&
        [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
puts "Removed $removed soft blockages from the strips."

