# SRAM CLOCK
# Each SRAM is clocked from the leaf net of the nearest register whose clock
# comes from the SRAM's own root through tree buffers alone. The nearest
# weight-table register sits behind a clock gate, which would have gated the
# SRAM too.
set block [ord::get_db_block]
proc ungated_from {net root} {
  for {set step 0} {$step < 30} {incr step} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
dict for {name root} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    lappend candidates [list $flop [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set nearest ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate flop distance
    set net [[$flop findITerm CLK] getNet]
    if {[ungated_from $net $root]} {
      set nearest $net
      break
    }
  }
  if {$nearest eq ""} {
    error "no register on an ungated leaf of $root to clock $name from"
  }
  $pin connect $nearest
  puts "Clocked $name from [$nearest getName] of [$flop getName], [format %.1f [ord::dbu_to_microns $distance]] um away."
}

# AXI TREE DELAY
# The AXI tree is short (about 105 ps at SS against 430 ps at the strips).
# In shift mode both trees carry scan_clk and the port budgets count from the
# mean over all registers, so the AXI port registers were 600 ps off it and
# the AXI outputs missed hold by 450 ps. A chain of buffers after the AXI root
# mux brings its registers to the strips' mean arrival.
proc mean_arrival {pattern} {
  set values [lmap pin [get_pins $pattern] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set mux [$block findInst u_clock_mux_axi.u_mux]
set head [[$mux findITerm Y] getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
estimate_parasitics -placement
set target [mean_arrival {g_tm_link*/CLK g_xb_link*/CLK}]
set step 0
while {[mean_arrival u_axi_slave*/CLK] + $step / 2 < $target && $added < 40} {
  set before [mean_arrival u_axi_slave*/CLK]
  set net [odb::dbNet_create $block axi_clock_delay_$added]
  $net setSigType CLOCK
  [$mux findITerm Y] disconnect
  [$mux findITerm Y] connect $net
  set buffer [odb::dbInst_create $block $master axi_clock_delay_buffer_$added]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $head
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  set head $net
  incr added
  estimate_parasitics -placement
  set step [expr {[mean_arrival u_axi_slave*/CLK] - $before}]
}
puts [format "Added %d buffers after the AXI root mux: AXI registers at %.1f ps, strips at %.1f ps." \
  $added [mean_arrival u_axi_slave*/CLK] $target]
detailed_placement

# FAR LEAF SINKS
# The tree builder can hang a register far from its leaf buffer on that leaf,
# such as the core reset synchronizer in the middle channel on a west-strip
# leaf 84 um away, whose clock slew then passed 60 ps at TT. Registers more
# than 40 um from their leaf buffer get a buffer of their own at their centre.
# A leaf that also clocks the SRAM carries its large clock pin, and both reset
# synchronizers 35 um from such a leaf's buffer saw 68.9 ps at TT, so there
# the limit is 20 um.
set far_limit [ord::microns_to_dbu 40.0]
set sram_far_limit [ord::microns_to_dbu 20.0]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set limit $far_limit
  foreach iterm [$net getITerms] {
    if {[dict exists $::sram_clocks [[$iterm getInst] getName]]} {
      set limit $sram_far_limit
    }
  }
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set branch [odb::dbNet_create $block far_leaf_net_$split]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master far_leaf_buffer_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "[llength $far] registers of [$net getName] moved behind far_leaf_buffer_$split"
  incr split
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the port registers,
# which exists only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Every port input and every scan link between neighbours needs a hold
# buffer or two against the skew of the strips, more than the stock cap of
# buffers allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set ::env(CLOCK_REPORT) 4_cts_clock.rpt
source $::env(TOP_DIR)/report_clock.tcl
