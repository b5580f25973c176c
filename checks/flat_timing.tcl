# SESSION
# One mode at one corner, read flat from every level's netlist and parasitics.
set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set missing {}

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
    incr annotated
  }
}

puts "flat timing: $annotated parasitics read at [clock format [clock seconds] -format %T]"

# CONSTRAINTS
# The SDC counts port budgets from the mean arrival of a built tree, so the tree is declared built
# before it is read.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "flat timing: constraints read at [clock format [clock seconds] -format %T]"

# SLACK
# Register-to-register paths are judged. A port's budget counts from the mean arrival at the registers, which
# in a flat session takes in the tiles' registers too, so port paths are reported here and judged by each
# level's own sign-off.
proc worst_internal {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set summary [open $out/summary.tcl w]
puts $summary "set internal_setup_wns [worst_internal max]"
puts $summary "set internal_hold_wns [worst_internal min]"
puts $summary "set annotated $annotated"
puts $summary "set missing [list $missing]"
puts $summary "set setup_wns [worst_slack -max]"
puts $summary "set setup_tns [total_negative_slack -max]"
puts $summary "set hold_wns [worst_slack -min]"
puts $summary "set hold_tns [total_negative_slack -min]"
puts $summary "set unit [sta::unit_scale_abbreviation time]s"
close $summary

puts "flat timing: slack found at [clock format [clock seconds] -format %T]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 \
    -digits 3 > $out/internal_setup.rpt
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 \
    -digits 3 > $out/internal_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# CLOCK ARRIVALS
# Rising-edge arrival at every register clock pin, midway between early and late, with the registers
# that a functional port reaches or is reached from marked as port registers.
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

  set arrivals [open $out/arrivals.tsv w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set instance [get_full_name [$pin instance]]
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        continue
      }
      set port [dict exists $port_registers $instance]
      puts $arrivals "$name\t$port\t[expr {($early + $late) / 2}]\t$instance"
    }
  }
  close $arrivals
}
