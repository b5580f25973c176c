# PATH GROUPS
# Sourced by a timing session once its constraints are read, with the report folder in timing_out. Every
# endpoint that is not a port or a clock-gate enable counts as a register, the inputs of a macro included,
# and so does every start that is not an input port.
set_propagated_clock [all_clocks]
set timing_unit [sta::unit_scale_abbreviation time]s
file delete $timing_out/summary.tsv

set gate_cells [dict create]
foreach library_cell [get_lib_cells -quiet */*] {
  if {[get_property $library_cell is_clock_gate]} {
    dict set gate_cells [get_name $library_cell] 1
  }
}
set gate_enables {}
foreach cell [get_cells -quiet -hierarchical *] {
  if {[dict exists $gate_cells [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend gate_enables $pin
      }
    }
  }
}
set outputs [all_outputs]
set inputs [all_inputs -no_clocks]
set skipped [dict create]
foreach pin [concat $gate_enables $outputs] {
  dict set skipped [get_full_name $pin] 1
}
set register_ends {}
foreach pin [sta::endpoints] {
  if {[get_property $pin net] ne "" && ![dict exists $skipped [get_full_name $pin]]} {
    lappend register_ends $pin
  }
}
set register_starts [get_pins -quiet -hierarchical -filter "is_register_clock == 1" *]
if {[llength $register_starts] == 0 || [llength $register_ends] == 0} {
  error "no register clock pin or register endpoint found"
}

group_path -name clock_gating -to $gate_enables
group_path -name reg2reg -from $register_starts -to $register_ends
group_path -name in2reg -from $inputs -to $register_ends
group_path -name reg2out -from $register_starts -to $outputs
group_path -name in2out -from $inputs -to $outputs
set groups {reg2reg in2reg reg2out in2out clock_gating}

# SUMMARY ROWS
# A row holds the worst slack, the sum and count of negative endpoint slacks and the worst path's ends. An
# endpoint reached from several groups counts once in a row that spans them, at its worst.
set rows {}

proc path_row {kind check label search} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  set start ""
  set end ""
  foreach path [find_timing_paths -path_delay $delay {*}$search -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay {*}$search -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
      dict set failing $endpoint $slack
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  if {$worst eq ""} {
    set worst none
  }
  lappend ::rows [join [list $kind $check {*}$label $worst $total [dict size $failing] $start $end] \t]
}

foreach check {setup hold} {
  path_row overall $check {all all} {}
  foreach group $groups {
    path_row group $check [list $group all] [list -path_group [list $group]]
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      path_row clock $check [list [get_name $launch] [get_name $capture]] [list -from $launch -to $capture]
    }
  }
}

# Paths outside the five groups, such as inferred clock-gating checks, are listed under their own group.
foreach group [sta::path_group_names] {
  if {$group in $groups} {
    continue
  }
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {[llength [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]]} {
      path_row other $check [list $group all] [list -path_group [list $group]]
    }
  }
}

# CLOCK TREE
# Insertion delay is the rising arrival at each register clock pin, midway between its early and late
# arrivals. A macro's clock pin is left out, because the tree inside it is not seen here. The setup and hold
# skews are the timer's own, with uncertainty and reconvergence credit, and the slew is read at every pin that
# carries the clock, macro pins included.
proc rise_arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock readable at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc timer_skew {clock side} {
  with_output_to_variable text [list report_clock_skew -$side -clock $clock -digits 3]
  if {![regexp "(-?\[0-9.\]+) $side skew" $text match skew]} {
    error "no $side skew of [get_name $clock] in the timer's report: $text"
  }
  return $skew
}

set tree_pins [dict create]
foreach pin [get_pins -quiet -hierarchical *] {
  if {[get_property $pin is_clock]} {
    foreach clock [get_property $pin clocks] {
      dict lappend tree_pins [get_name $clock] $pin
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend arrivals [rise_arrival $pin $name]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register takes $name"
  }
  set arrivals [lsort -real $arrivals]
  set least [lindex $arrivals 0]
  set most [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set slew 0.0
  set slew_pin ""
  if {![dict exists $tree_pins $name]} {
    error "no clock-tree pin carries $name"
  }
  foreach pin [dict get $tree_pins $name] {
    set value [get_property $pin slew_max]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
  lappend rows [join [list tree $name [llength $arrivals] $least $mean $most [expr {$most - $least}] \
    [timer_skew $clock setup] [timer_skew $clock hold] [llength [dict get $tree_pins $name]] $slew $slew_pin] \t]
}


# FULL REPORTS
report_worst_slack -max -digits 3 > $timing_out/overall.rpt
report_worst_slack -min -digits 3 >> $timing_out/overall.rpt
report_tns -max -digits 3 >> $timing_out/overall.rpt
report_tns -min -digits 3 >> $timing_out/overall.rpt
foreach group [sta::path_group_names] {
  set file [string map {" " _} $group]
  report_checks -path_delay max -path_group [list $group] -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $timing_out/setup_$file.rpt
  report_checks -path_delay min -path_group [list $group] -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $timing_out/hold_$file.rpt
}
report_clock_skew -setup -digits 3 > $timing_out/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $timing_out/clock_skew.rpt
report_clock_latency -digits 3 > $timing_out/clock_latency.rpt
report_check_types -max_slew -max_capacitance -violators > $timing_out/electrical.rpt

# The summary is written last, so that a session that stops early leaves none.
set summary [open $timing_out/summary.tsv w]
puts $summary [join [list unit $timing_unit] \t]
puts $summary [join $rows \n]
puts $summary [join [list end [llength $rows]] \t]
close $summary
