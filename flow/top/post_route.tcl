# HOLD ON THE ROUTED WIRES
# Hold is repaired behind the tree on estimated wires, and the routed wires of a
# few short scan links in the strips take more than that repair's margin. The
# routed design is extracted at both corners, endpoints below POST_ROUTE_HOLD_MARGIN
# get delay buffers, and only the nets that the buffers cut are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

set block [ord::get_db_block]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend added $inst
  }
}
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold buffers added: [llength $added], nets routed again: [dict size $touched]"
foreach inst $added {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
