# STRIP-TO-TILE LINKS AT SS
# Worst path into and out of each tile's pin groups on a placed or routed top, with the placement's wire
# estimates, so that the wire to the farthest tile sets the tile's port budgets.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach library $::env(LINKS_LIBS) {
  read_liberty $library
}
read_db $::env(LINKS_ODB)
read_sdc $::env(LINKS_SDC)
set ::env(PLATFORM_DIR) $platform
source $::env(LINKS_WIRE_RC)
estimate_parasitics -placement

# PIN GROUPS
set inputs {
  west {req_* gnt_hold}
  east {st_* deq_hold}
  credit {credit_*}
  weight {weight_*}
}
set outputs {
  west {gnt_valid gnt_flow gnt_len}
  east {deq_valid deq_queue deq_len}
  error {link_error}
}

set report [open $::env(LINKS_REPORT) w]
puts $report [format "%-6s %-4s %-7s %9s %9s" tile dir group "arrival" slack]
for {set tile 0} {$tile < 8} {incr tile} {
  set instance [get_cells -hierarchical "g_tile\\\[$tile\\\].u_tile"]
  set name [get_full_name $instance]
  foreach {group patterns} $inputs {
    set pins [get_pins [lmap pattern $patterns {string cat $name / $pattern}]]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts $report [format "%-6s %-4s %-7s %9.1f %9.1f" $tile in $group \
        [get_property $path arrival] [get_property $path slack]]
  }
  foreach {group patterns} $outputs {
    set pins [get_pins [lmap pattern $patterns {string cat $name / $pattern}]]
    set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
    puts $report [format "%-6s %-4s %-7s %9.1f %9.1f" $tile out $group \
        [get_property $path arrival] [get_property $path slack]]
  }
}
close $report

# The worst path into the farthest tiles, in full.
foreach tile {3 0} {
  report_checks -to [get_pins "g_tile\\\[$tile\\\].u_tile/req_*"] -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -to [get_pins "g_tile\\\[$tile\\\].u_tile/st_*"] -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -through [get_pins "g_tile\\\[$tile\\\].u_tile/gnt_*"] -path_delay max -fields {slew cap fanout} -digits 1
}
