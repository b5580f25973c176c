# WRITTEN CONSTRAINTS ALONE
set constraints [open $::env(HANDOFF_SDC)]
set text [string tolower [read $constraints]]
close $constraints
foreach word {signoff at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    puts "FAIL $::env(HANDOFF_SDC): names $word"
    exit 1
  }
}

source [file dirname [info script]]/load_layout.tcl
if {[info commands at_mean_arrival] ne ""} {
  puts "FAIL: the session already knows at_mean_arrival"
  exit 1
}
read_sdc $::env(HANDOFF_SDC)

# SLACK AGAINST THE PROJECT CONSTRAINTS
# Names are split on spaces, not read as Tcl lists, because escaped brackets in them would be lost.
set expected [open $::env(HANDOFF_SLACK)]
set lines [split [string trim [read $expected]] "\n"]
close $expected
lassign [split [lindex $lines 0] " "] label setup hold
set project [dict create]
foreach line [lrange $lines 1 end] {
  lassign [split $line " "] endpoint project_max project_min
  dict set project $endpoint [list $project_max $project_min]
}
# A slack of INF on both sides is equal, and on one side only counts as infinitely far.
proc gap {written project} {
  if {$written eq $project} { return 0.0 }
  if {![string is double -strict $written] || ![string is double -strict $project]} { return Inf }
  return [expr {abs($written - $project)}]
}

regsub {\.unchecked$} [file tail $::env(HANDOFF_SDC)] {} name
set failed 0
foreach {side option project_worst} [list setup -max $setup hold -min $hold] {
  set written [worst_slack $option]
  puts [format "%s worst %s slack %.3f ps, project constraints %.3f ps" $name $side $written $project_worst]
  if {[gap $written $project_worst] > 1.0} {
    puts "FAIL $name: worst $side slack differs by more than 1 ps"
    set failed 1
  }
}

set largest 0.0
set worst_endpoint ""
set compared 0
foreach pin [sta::endpoints] {
  set endpoint [get_full_name $pin]
  if {![dict exists $project $endpoint]} {
    puts "FAIL $name: endpoint $endpoint is not timed by the project constraints"
    set failed 1
    continue
  }
  lassign [dict get $project $endpoint] project_max project_min
  foreach gap [list [gap [get_property $pin slack_max] $project_max] [gap [get_property $pin slack_min] $project_min]] {
    if {$gap > $largest} {
      set largest $gap
      set worst_endpoint $endpoint
    }
  }
  dict unset project $endpoint
  incr compared
}
if {[dict size $project]} {
  puts "FAIL $name: [dict size $project] endpoints of the project constraints are missing"
  set failed 1
}
puts [format "%s %d endpoints, largest slack difference %.3f ps %s" $name $compared $largest $worst_endpoint]
if {$largest > 1.0} {
  puts "FAIL $name: endpoint slack differs by more than 1 ps"
  set failed 1
}
exit $failed
