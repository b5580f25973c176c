# TOP CHAINS BY LOCATION
# The top's own chains take the scan bits after the tiles' (scan_in and
# scan_out from 8 * C on, C being the width of the tile's scan_in). They are
# stitched after the untimed placement, before the port buffers go in, so
# that the chain ports get buffers like every other port.
source $::env(TOP_BUILD)/floorplan/areas.tcl
set block [ord::get_db_block]

set tile_master [[ord::get_db] findMaster fsched_tile]
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] {$mterm getName}] {scan_in\[*}]]
set total 0
while {[$block findBTerm "scan_in\[$total\]"] ne "NULL"} {
  incr total
}
set first_chain [expr {8 * $tile_chains}]
set chains [expr {$total - $first_chain}]
if {$chains < 2} {
  error "$total scan bits leave $chains chains for the top after 8 tiles of $tile_chains"
}

# CLOCK DOMAIN OF EACH FLOP
# The two root muxes both pass scan_clk in shift mode, but their trees are
# balanced apart, so a chain never crosses from one to the other.
proc clock_root {inst} {
  for {set step 0} {$step < 20} {incr step} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match u_clock_mux_core* [$driver getName]]} {
      return core
    }
    if {[string match u_clock_mux_axi* [$driver getName]]} {
      return axi
    }
    set inst $driver
  }
  return ""
}

# PLACES
# Fenced cells are not in their strips yet, so a link flop counts at the
# middle of its port's band and a table or AXI flop at the middle of the south
# strip. The chains sweep round the scan pins at the foot of the centre channel.
lassign [dict get $floorplan_areas west_strip] - - west_edge -
lassign [dict get $floorplan_areas east_strip] east_edge - - -
lassign [dict get $floorplan_areas south_strip] - south_low - south_high
lassign [dict get $floorplan_areas middle_channel] - middle_low - middle_high
set centre_x [expr {([lindex [dict get $floorplan_areas column_channel_1] 0] + [lindex [dict get $floorplan_areas column_channel_1] 2]) / 2}]

set flops {core {} axi {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [clock_root $inst]
  if {$domain eq ""} {
    error "$name has no clock from either root mux"
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {[regexp {^g_(tm|xb)_link\\?\[(\d+)\\?\]} $name -> side port]} {
    set x [expr {$side eq "tm" ? $west_edge / 2 : $east_edge + 5.0}]
    lassign [dict get $port_bands $port] low high
    set y [expr {($low + $high) / 2}]
  } elseif {[string match u_credit_bus* $name]} {
    set x [expr {$east_edge + 5.0}]
    set y [expr {($middle_low + $middle_high) / 2}]
  } elseif {[string match u_weight_table* $name] || [string match u_axi_slave* $name]} {
    set y [expr {($south_low + $south_high) / 2}]
  }
  set angle [expr {atan2($y, $centre_x - $x)}]
  dict lappend flops $domain [list $inst $angle]
}

# CHAIN COUNTS
# The AXI flops take as few chains as 450 allows, the core flops the rest.
set axi_count [llength [dict get $flops axi]]
set axi_chains [expr {$axi_count == 0 ? 0 : ($axi_count + 449) / 450}]
set core_chains [expr {$chains - $axi_chains}]
set core_count [llength [dict get $flops core]]
if {$core_chains < 1 || ($core_count + $core_chains - 1) / $core_chains > 450} {
  error "$core_count core and $axi_count AXI flops do not fit $chains chains of 450"
}

# A synchronizer's first stage must feed only its second stage. The second
# stage therefore follows it in the chain, and no chain ends between them.
proc sync_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_(?:core|axi)_reset_sync)\.stage_q\[([01])\]} $name -> sync stage]} {
    return [list $sync $stage]
  }
  return {}
}

proc net_of {term block name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Drivers left without loads (the tie cells behind the RTL's constant scan
# outputs) are removed.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# STITCH
set chain $first_chain
set report {}
foreach {domain count} [list core $core_chains axi $axi_chains] {
  set seconds [dict create]
  set rest {}
  foreach flop [lsort -real -index 1 [dict get $flops $domain]] {
    lassign [sync_stage [lindex $flop 0]] sync stage
    if {$stage eq "1"} {
      dict set seconds $sync $flop
    } else {
      lappend rest $flop
    }
  }
  set sorted {}
  foreach flop $rest {
    lappend sorted $flop
    lassign [sync_stage [lindex $flop 0]] sync stage
    if {$stage eq "0"} {
      lappend sorted [dict get $seconds $sync]
      dict unset seconds $sync
    }
  }
  if {[dict size $seconds] > 0} {
    error "synchronizer second stages without their first: [dict keys $seconds]"
  }

  set size [llength $sorted]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $size / $count - 1}]
    if {[lindex [sync_stage [lindex $sorted $end 0]] 1] eq "0"} {
      incr end
    }
    set order [lrange $sorted $start $end]
    set start [expr {$end + 1}]

    set previous [net_of [$block findBTerm "scan_in\[$chain\]"] $block "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] $block "[$inst getName]_QN"]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {$constant ne "NULL"} {
      remove_dead_driver $constant
    }
    lappend report "chain $chain ($domain): [llength $order] flops, last [[lindex $order end 0] getName]"
    incr chain
  }
}
puts [join $report "\n"]
