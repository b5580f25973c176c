# CLOCK ARRIVAL BY GROUP
# Late arrival at the slow corner and early arrival at the fast corner, in ps,
# at the clock pins of the port registers, the tiles and the SRAM. Sign-off
# wants the port registers within 30 ps of their mean.
set groups {
  west_links   {g_tm_link*/CLK}
  east_links   {g_xb_link*/CLK}
  credit_bus   {u_credit_bus*/CLK}
  axi_slave    {u_axi_slave*/CLK}
  tiles        {g_tile*/clk}
  sram         {u_weight_table.u_sram.u_macro/clk}
}
set path $::env(REPORTS_DIR)/$::env(CLOCK_REPORT)
set report [open $path w]
puts $report [format "%-12s %5s  %-6s %8s %8s %8s %10s" group pins corner min mean max "off mean"]
dict for {name pattern} $groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "no clock pins match $pattern"
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts $report [format "%-12s %5d  %-6s %8.1f %8.1f %8.1f %10.1f" $name [llength $pins] $corner $low $mean $high $off]
  }
}
puts $report ""
close $report

report_worst_slack -max >> $path
report_worst_slack -min >> $path
report_tns >> $path
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner >> $path
  report_clock_skew -hold -corner $corner >> $path
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $path
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $path
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -corner fast -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_design_area >> $path

# CELLS AND SLVT SHARE
# Standard cells without taps and fill, against the specification's 32% SLVT.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $path a]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report
