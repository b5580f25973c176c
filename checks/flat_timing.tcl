# SESSION
# One mode at one corner, read flat from every level's netlist and parasitics.
set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set missing {}
file delete $out/arrivals.tsv $out/unparsed.txt

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
puts "flat timing: linked at [clock format [clock seconds] -format %T]"

# PARASITICS
# Each entry is an instance pattern and a SPEF. An empty pattern is the top itself, and a block's SPEF is
# read once for every instance of it, under that instance's path.
set annotated 0
set blocks {}
foreach {pattern spef} $::env(FLAT_SPEFS) {
  if {$pattern eq "-"} {
    read_spef $spef
    incr annotated
    continue
  }
  set instances [get_cells -quiet -filter "ref_name == $pattern" *]
  if {[llength $instances] == 0} {
    lappend missing "no instance of $pattern"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend blocks [get_full_name $instance]
    incr annotated
  }
}

puts "flat timing: $annotated parasitics read at [clock format [clock seconds] -format %T]"

# CLOCK ARRIVAL
# Rising-edge arrival at a register clock pin, midway between early and late or both of them, or an empty string
# where the report holds no such line.
proc rise_arrival {pin clock {form middle}} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  if {$form eq "both"} {
    return [list $early $late]
  }
  return [expr {($early + $late) / 2}]
}

proc in_block {instance} {
  foreach block $::blocks {
    if {[string first $block/ [get_full_name $instance]] == 0} {
      return 1
    }
  }
  return 0
}

# TOP REFERENCE
# The top's sign-off counts port budgets from the register nearest the mean clock arrival over the top's own
# registers, since the tiles are macros there. In a flat session the sign-off's at_mean_arrival would take the
# tiles' registers into that mean, so it is replaced, each time the SDC sources it, by this one, which keeps to
# its rules (macros and clock gates left out, ties broken by name) over the top's registers alone.
set references {}

proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[in_block $instance] || [get_property $instance is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$gate} {
      continue
    }
    set arrival [rise_arrival $pin $clock both]
    if {$arrival eq ""} {
      error "no rising arrival of $clock readable at [get_full_name $pin]"
    }
    lassign $arrival early late
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}] $early $late]
  }
  if {[llength $arrivals] == 0} {
    error "no register of the top takes $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name arrival early late
  dict set ::references $clock [list $name $arrival $mean [llength $arrivals] $early $late]
  puts "flat timing: $clock counts from $name at $early:$late, the mean of [llength $arrivals] top registers being $mean"
  return [list -clock $clock -reference_pin $name]
}

proc take_top_reference {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      top_reference $clock
    }
  }
}

# PORT DELAYS FROM THE REFERENCE
# The router's timer counts an output delay from the reference pin's early arrival for setup and its late arrival
# for hold, where the sign-off timer takes the arrival on the side of the check, late for setup and early for
# hold, as it does for inputs. A delay given from the top's reference is therefore set from the ideal edge, with
# the reference's arrival on the side of the check added to an input delay and taken from an output delay.
rename set_input_delay real_set_input_delay
rename set_output_delay real_set_output_delay

proc port_delay {direction arguments} {
  set flags {}
  set values {}
  set sides {}
  set reference ""
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend flags -clock $clock
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [real_set_${direction}_delay {*}$arguments]
  }
  set clock_name [get_name [get_clocks $clock]]
  if {![dict exists $::references $clock_name] || [lindex [dict get $::references $clock_name] 0] ne $reference} {
    error "$direction delay from $reference, which is not the top's reference of $clock_name"
  }
  lassign [dict get $::references $clock_name] name arrival mean count early late
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  lassign $values delay ports
  foreach side $sides {
    set shift [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    real_set_${direction}_delay {*}$flags -$side $value $ports
  }
}

proc set_input_delay {args} {
  port_delay input $args
}

proc set_output_delay {args} {
  port_delay output $args
}

# CONSTRAINTS
# The reference counts from a built tree, so the tree is declared built before the SDC is read.
set ::clock_tree_built 1
trace add execution source leave take_top_reference
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
trace remove execution source leave take_top_reference
set_propagated_clock [all_clocks]
if {[dict size $references] == 0} {
  error "the constraints set no port delay from a clock arrival"
}
puts "flat timing: constraints read at [clock format [clock seconds] -format %T]"

# SLACK
# Every path is judged. The groups split it into register-to-register paths and paths from the inputs and to the
# outputs, and an empty group is reported as such.
proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups [dict create \
  register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  input [list -from [all_inputs -no_clocks]] \
  output [list -to [all_outputs]]]

set summary [open $out/summary.tcl w]
dict for {group limits} $groups {
  puts $summary "set ${group}_setup [worst max {*}$limits]"
  puts $summary "set ${group}_hold [worst min {*}$limits]"
}
puts $summary "set all_setup [worst_slack -max]"
puts $summary "set all_hold [worst_slack -min]"
puts $summary "set setup_tns [total_negative_slack -max]"
puts $summary "set hold_tns [total_negative_slack -min]"
puts $summary "set annotated $annotated"
puts $summary "set missing [list $missing]"
puts $summary "set unit [sta::unit_scale_abbreviation time]s"
close $summary

set table [open $out/references.tsv w]
dict for {clock reference} $references {
  puts $table [join [list $clock {*}[lrange $reference 0 3]] \t]
}
close $table

puts "flat timing: slack found at [clock format [clock seconds] -format %T]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
dict for {group limits} $groups {
  report_checks -path_delay max {*}$limits -group_path_count 5 -digits 3 > $out/${group}_setup.rpt
  report_checks -path_delay min {*}$limits -group_path_count 5 -digits 3 > $out/${group}_hold.rpt
}
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# CLOCK ARRIVALS
# Rising-edge arrival at every register clock pin, with the registers that a functional port reaches or is
# reached from marked as port registers. A register whose arrival cannot be read stops the session, and the
# list of such registers is written beside the arrivals.
if {[info exists ::env(FLAT_ARRIVALS)]} {
  set port_inputs [get_ports -quiet $::env(FLAT_PORT_INPUTS)]
  set port_outputs [get_ports -quiet $::env(FLAT_PORT_OUTPUTS)]
  set port_registers {}
  foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  set lines {}
  set unparsed {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set instance [get_full_name [$pin instance]]
      set arrival [rise_arrival $pin $name]
      if {$arrival eq ""} {
        lappend unparsed "$name\t$instance"
        continue
      }
      set port [dict exists $port_registers $instance]
      lappend lines "$name\t$port\t$arrival\t$instance"
    }
  }
  if {[llength $unparsed]} {
    set list [open $out/unparsed.txt w]
    puts $list [join $unparsed \n]
    close $list
    error "registers without a readable rising arrival at their clock pin: [llength $unparsed], listed in $out/unparsed.txt"
  }
  if {[llength $lines] == 0} {
    error "no register clock pin found for the arrivals"
  }
  set arrivals [open $out/arrivals.tsv w]
  puts $arrivals [join $lines \n]
  close $arrivals
}

# GROUP REPORTS
# The timing reports' summary by path group, clock pair and clock tree, written beside the check's own files,
# with the files that the session read.
if {[info exists ::env(FLAT_GROUPS)]} {
  set loaded [open $out/loaded.tsv w]
  foreach library $::env(FLAT_LIBERTY) {
    puts $loaded "library\t[file normalize $library]"
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    puts $loaded "netlist\t[file normalize $netlist]"
  }
  foreach {pattern spef} $::env(FLAT_SPEFS) {
    puts $loaded "parasitics\t[file normalize $spef]"
  }
  foreach sdc $::env(FLAT_SDC) {
    puts $loaded "constraints\t[file normalize $sdc]"
  }
  close $loaded
  set timing_out $out
  source [file dirname [file normalize [info script]]]/../flow/common/timing_report.tcl
}
