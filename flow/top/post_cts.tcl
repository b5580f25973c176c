# SRAM CLOCK
# Each SRAM is clocked from the leaf net of the weight-table register nearest
# to its clock pin, so that its clock arrives with theirs.
set block [ord::get_db_block]
dict for {name root} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach flop [$block getInsts] {
    if {![string match u_weight_table* [$flop getName]] || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "no weight-table register to clock $name from"
  }
  $pin connect $nearest
  puts "Clocked $name from [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away."
}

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
