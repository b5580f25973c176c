# TIMING AT PLACEMENT
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  error "the constraints leave gaps, listed in $setup_report"
}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more with each query wrapped, so that a name matching no object stops the flow.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
source $::env(TILE_FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename plain_$query $query
}
if {[llength $::unmatched] > 0} {
  error "queries in $::env(TILE_FLOW_SDC) match nothing: [join $::unmatched {; }]"
}

# LEGAL PLACEMENT
check_placement -verbose

# SUPPLIES
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS
