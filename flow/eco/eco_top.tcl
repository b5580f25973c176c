# The flow's variables of the ECO's variant, then its own loading of the released database.
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc base_name {name} {
  return [string map {\\ ""} [lindex [split $name \$] 0]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_supply {net} {
  return [expr {[lsearch {POWER GROUND} [$net getSigType]] >= 0}]
}

# INCREMENTAL ROUTING
# The global router starts from the released routes, so that only the nets that the ECO touches are routed
# again, and the clocks are the built tree's.
set_propagated_clock [all_clocks]
global_route -start_incremental

# RELEASED CELLS
# Registers and macros are found by their RTL names, since synthesis appends a register's kind, which the
# patch can change. Every released cell is locked, so that only new cells move.
set by_name [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set by_name [base_name [$inst getName]] $inst
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
note "released database: [dict size $start_status] cells"

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![is_supply $net]} {
    dict set ::touched [$net getName] 1
  }
}

proc leaf_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    @pin {
      if {![dict exists $::by_name $name]} {
        error "leaf $name is not in the released database"
      }
      set iterm [[dict get $::by_name $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9]} $name _]_$pin"]
        $iterm connect $net
      }
    }
    @port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "leaf $reference has no net in the released database"
    }
  }
  touch $net
  return $net
}

set eco_nets [dict create]
proc net_of {reference} {
  if {[string index $reference 0] eq "@"} {
    return [leaf_net $reference]
  }
  if {![dict exists $::eco_nets $reference]} {
    dict set ::eco_nets $reference [odb::dbNet_create $::block $reference]
  }
  return [dict get $::eco_nets $reference]
}

# NEW REGISTERS
# Each becomes its scan twin, as the flow's swap makes it, on the shift enable of the released registers.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set enable [[[dict get $by_name u_weight_table.errors_q\[0\]] findITerm SE] getNet]
set new_cells {}
set new_names [dict create]
set new_registers {}
# Register names keep synthesis's escaped brackets, as the released registers' names do in the database.
foreach register $eco_registers {
  lassign $register name master d_net qn_net
  set name [string map {[ \\[ ] \\]} $name]
  regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> kind flavour
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]$flavour] $name]
  [$inst findITerm D] connect [net_of $d_net]
  [$inst findITerm QN] connect [net_of $qn_net]
  [$inst findITerm SE] connect $enable
  lappend new_cells $inst
  dict set new_names $name 1
  lappend new_registers $inst
}

# CONES
foreach cell $eco_cells {
  lassign $cell name master - pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pin_net $pins {
    lassign $pin_net pin net
    [$inst findITerm $pin] connect [net_of $net]
  }
  lappend new_cells $inst
  dict set new_names $name 1
}

# CHANGED ENDPOINTS
set released_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  set iterm [[dict get $by_name $name] findITerm $pin]
  lappend released_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $net]
}
note "added [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] cone cells, rewired [llength $eco_endpoints] endpoints"

# SWEEP
# Cells of the released cones that drive nothing any more are removed, back to the registers.
set removed {}
while {[llength $released_nets] > 0} {
  set net [lindex $released_nets 0]
  set released_nets [lrange $released_nets 1 end]
  if {[has_loads $net]} {
    touch $net
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      touch $net
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![is_supply $input] && [lsearch -exact $released_nets $input] < 0} {
        lappend released_nets $input
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
note "removed [llength $removed] released cells that drove nothing"
foreach line $removed {
  note "  removed $line"
}

# ROOM FOR THE NEW CELLS
# Fill and decap cells are taken out while the new cells are placed, and each goes back to its place
# unless a new cell now covers it. Every released cell is locked, so that the placer moves only new ones.
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } elseif {![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers

# FIRST PLACES
# A new cell starts at the mean of the cells that it connects to, taken first from released cells and
# then from new cells already given a place, and the placer then makes the places legal.
proc neighbour_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ([dict exists $placed [$neighbour getName]] || [lsearch -exact {LOCKED FIRM} [$neighbour getPlacementStatus]] >= 0)} {
        lappend places [centre $neighbour]
      }
    }
  }
  return $places
}

set placed [dict create]
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set places [neighbour_places $inst $placed]
    if {[llength $places] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells connect to nothing placed"
}
detailed_placement
check_placement -verbose

# NEAREST TAPS
# A signal that the released layout repeats is the same on every net of its buffer tree, so each new cell
# takes it from the tree's net whose driver lies nearest to it.
proc buffer_tree {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![dict exists $::new_names [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $tree
}

set retapped 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [is_supply $net] || [dict exists $eco_nets [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate [buffer_tree $net] {
      set driver [driver_of $candidate]
      if {$driver eq ""} {
        continue
      }
      lassign [centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $net
      touch $best
      incr retapped
    }
  }
}
note "new cell inputs moved to a nearer net of their buffer tree: $retapped"

# CLOCK
# The new registers are clocked from leaves of clk_core's register tree that reach its root mux through
# buffers alone, never from behind a clock gate, at most a few new sinks on each leaf, nearest first.
set core_root [[[dict get $by_name u_clock_mux_core.u_mux] findITerm Y] getNet]
set ungated [dict create]
proc ungated_leaf {net} {
  if {[dict exists $::ungated [$net getName]]} {
    return [dict get $::ungated [$net getName]]
  }
  set leaf $net
  set result 0
  for {set step 0} {$step < 40} {incr step} {
    if {$net eq $::core_root} {
      set result 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::ungated [$leaf getName] $result
  return $result
}

set leaves {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[ungated_leaf $net]} {
    lappend flops $inst
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
note "clk_core has [llength $leaves] ungated leaves with [llength $flops] released registers"

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Pairs of a new register and a candidate are taken shortest first, each register once and each candidate
# while it has room.
proc assign {registers candidates place_of room} {
  set pairs {}
  foreach inst $registers {
    lassign [centre $inst] x y
    foreach candidate $candidates {
      lassign [$place_of $candidate] cx cy
      lappend pairs [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst $candidate]
    }
  }
  set chosen [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst candidate
    if {[dict exists $chosen $inst] || [dict get $room $candidate] <= 0} {
      continue
    }
    dict set chosen $inst [list $candidate $distance]
    dict incr room $candidate -1
  }
  foreach inst $registers {
    if {![dict exists $chosen $inst]} {
      error "no candidate has room for [$inst getName]"
    }
  }
  return $chosen
}

proc leaf_place {net} {
  return [centre [[driver_of $net] getInst]]
}

# A leaf takes new sinks up to ECO_LEAF_SINKS in all, below the 64 that the strips' leaves drive.
set room [dict create]
foreach leaf $leaves {
  dict set room $leaf [expr {$::env(ECO_LEAF_SINKS) - [sinks $leaf]}]
}
set leaf_use [dict create]
dict for {inst choice} [assign $new_registers $leaves leaf_place $room] {
  lassign $choice leaf distance
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_use $leaf
  touch $leaf
  set buffer [[driver_of $leaf] getInst]
  note "clock [$inst getName]: leaf [$leaf getName] of [$buffer getName] ([[$buffer getMaster] getName]), [microns $distance] um, no clock gate"
}
dict for {leaf added} $leaf_use {
  note "leaf [$leaf getName]: [expr {[sinks $leaf] - $added}] released and $added new sinks"
}

# SHIFT ENABLE
# Each new register takes the shift enable net of nearby released registers, at most ECO_ENABLE_SINKS new
# sinks on each net, placed at the mean of the registers that the net serves.
set enable_places [dict create]
foreach inst $flops {
  dict lappend enable_places [[$inst findITerm SE] getNet] [centre $inst]
}
set enables [dict keys $enable_places]
proc enable_place {net} {
  set x 0
  set y 0
  set places [dict get $::enable_places $net]
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
set room [dict create]
foreach net $enables {
  dict set room $net $::env(ECO_ENABLE_SINKS)
}
set enable_use [dict create]
dict for {inst choice} [assign $new_registers $enables enable_place $room] {
  set net [lindex $choice 0]
  set se [$inst findITerm SE]
  $se disconnect
  $se connect $net
  dict incr enable_use $net
  touch $net
}
note "new registers on [dict size $enable_use] shift enable nets"

# SCAN CHAINS
# The top's own chains take the scan bits after the tiles'. A chain is followed from its scan_in port
# through buffers to each next SI pin until its scan_out port.
set tile_master [$db findMaster fsched_tile]
set tile_bits [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] {$mterm getName}] {scan_in\[*}]]
set scan_bits 0
while {[$block findBTerm "scan_in\[$scan_bits\]"] ne "NULL"} {
  incr scan_bits
}

proc chain_next {net chain} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  for {set step 0} {$step < 40} {incr step} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    set driver [driver_of [$pin getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match u_clock_mux_core* [$inst getName]]} {
      return core
    }
    if {[string match u_clock_mux_axi* [$inst getName]]} {
      return axi
    }
  }
  return ""
}

set chains [dict create]
set chain_of [dict create]
for {set chain [expr {8 * $tile_bits}]} {$chain < $scan_bits} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set next [chain_next $net $chain]
    if {[llength $next] != 1} {
      error "chain $chain does not go on from [$net getName]: [llength $next] next pins"
    }
    if {$next eq "end"} {
      break
    }
    lappend members $next
    dict set chain_of [$next getName] $chain
    set net [[$next findITerm QN] getNet]
  }
  if {[clock_root [lindex $members 0]] eq "core"} {
    dict set chains $chain $members
  }
}
note "[dict size $chains] core-domain chains of the top"

# Each new register goes in just ahead of a released register of a chain, the nearest pairs first, while
# the chain stays within ECO_CHAIN_LIMIT, so that the chain's last register stays as it was.
set pairs {}
foreach inst $new_registers {
  lassign [centre $inst] x y
  dict for {chain members} $chains {
    foreach member $members {
      lassign [centre $member] mx my
      lappend pairs [list [expr {abs($mx - $x) + abs($my - $y)}] $inst $member $chain]
    }
  }
}
set chain_use [dict create]
set stitched [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance inst member chain
  set added [expr {[dict exists $chain_use $chain] ? [dict get $chain_use $chain] : 0}]
  if {[dict exists $stitched [$inst getName]] || [llength [dict get $chains $chain]] + $added >= $::env(ECO_CHAIN_LIMIT)} {
    continue
  }
  set si [$member findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $previous
  $si connect [[$inst findITerm QN] getNet]
  touch $previous
  dict incr chain_use $chain
  dict set stitched [$inst getName] 1
  note "scan [$inst getName]: chain $chain, ahead of [$member getName], [microns $distance] um"
}
foreach inst $new_registers {
  if {![dict exists $stitched [$inst getName]]} {
    error "no chain has room for [$inst getName]"
  }
}
dict for {chain members} $chains {
  set added [expr {[dict exists $chain_use $chain] ? [dict get $chain_use $chain] : 0}]
  note "chain $chain: [llength $members] released and $added new registers"
}

# TIMING OF THE NEW CELLS
# Released cells keep their masters: only the new cells are sized, and buffers go only on the nets that
# the ECO touched.
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -verbose
# The new cells are timed on placement estimates before they are routed, so they are repaired to a wider
# hold margin than the flow's (ECO_HOLD_MARGIN, in the constraints' ps): the first trial met hold with the
# flow's 10 ps and missed it by 11 ps once routed and extracted.
repair_timing -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set buffers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  } elseif {![dict exists $new_names [$inst getName]]} {
    lappend buffers $inst
    dict set new_names [$inst getName] 1
  }
}
note "timing repair added [llength $buffers] cells"
foreach inst $buffers {
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ROUTING OF THE TOUCHED NETS
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets to route again: $rerouted"
global_route -end_incremental

# FILL
# Each fill or decap cell goes back to its place unless a new cell covers it, and new fill closes the
# gaps around the new cells.
set rows [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set dropped {}
foreach spacer $spacers {
  lassign $spacer name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend dropped "$name $master"
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
note "fill and decap cells under new cells: [llength $dropped]"
foreach line $dropped {
  note "  dropped $line"
}
global_connect

# DETAILED ROUTING
file mkdir $::env(REPORTS_DIR)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# RELEASED PLACES
# The released cells get back the placement status that they had.
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
close $report
