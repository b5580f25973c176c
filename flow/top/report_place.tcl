# TIMING AT PLACEMENT
# The detailed placement step reads the platform's wire values again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -through [get_ports tm_*] -group_path_count 2 -digits 1 >> $report
report_checks -path_delay max -through [get_ports xb_*] -group_path_count 2 -digits 1 >> $report
report_checks -path_delay max -through [get_ports axi_*] -group_path_count 2 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt

# CELLS BY AREA OF THE FLOORPLAN
# Logic belongs in the strips and channels; count where it went.
source $::env(TOP_BUILD)/floorplan/areas.tcl
set counts [dict map {name box} $floorplan_areas { expr 0 }]
dict set counts elsewhere 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set found elsewhere
  dict for {name box} $floorplan_areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set found $name
      break
    }
  }
  dict incr counts $found
}
set summary [open $::env(REPORTS_DIR)/3_place_areas.rpt w]
dict for {name count} $counts {
  puts $summary [format "%-18s %6d" $name $count]
}
close $summary
