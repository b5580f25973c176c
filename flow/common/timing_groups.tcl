set timing_out $::env(TIMING_OUT)
set loaded [open $timing_out/loaded.tsv w]

# LIBRARIES OF ONE CORNER
# The earliest library of each group is taken, as the flow and the tile's views do.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt $::env(TIMING_VT_LIST) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(TIMING_CORNER)_nldm_*.lib*]]
    lappend libraries [lindex $files 0]
  }
}
foreach library [concat $libraries $::env(TIMING_LIBS)] {
  read_liberty $library
  puts $loaded "library\t[file normalize $library]"
}

# ROUTED LAYOUT AND CONSTRAINTS
# The layout is the DEF that sign-off checked, on the kit's LEFs and the macros' own.
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
  puts $loaded "library\t[file normalize $lef]"
}
read_def $::env(TIMING_DEF)
puts $loaded "layout\t[file normalize $::env(TIMING_DEF)]"
read_spef $::env(TIMING_SPEF)
puts $loaded "parasitics\t[file normalize $::env(TIMING_SPEF)]"

# The project's constraints take each port budget's reference register from the built tree at this corner.
set ::clock_tree_built 1
rename set_input_delay real_set_input_delay
rename set_output_delay real_set_output_delay
set referenced {}
proc set_input_delay {args} {
  port_delay input $args
}
proc set_output_delay {args} {
  port_delay output $args
}
proc port_delay {direction arguments} {
  if {"-reference_pin" ni $arguments} {
    return [real_set_${direction}_delay {*}$arguments]
  }
  lappend ::referenced [list $direction $arguments]
}
read_sdc $::env(TIMING_SDC)
puts $loaded "constraints\t[file normalize $::env(TIMING_SDC)]"
close $loaded
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $timing_out/annotation.rpt

# PORT DELAYS FROM A REFERENCE REGISTER
# The router's timer counts an output delay from its reference pin's early arrival for setup and its late arrival
# for hold, where the sign-off timer takes the arrival on the side of the check, as it does for inputs. Such
# delays are held until the constraints are read, then set from the ideal edge, with the reference's rising
# arrival on the side of the check added to an input delay and taken from an output delay.
set arrivals [dict create]
foreach entry $referenced {
  lassign $entry direction arguments
  set flags {}
  set values {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin {
        set reference [lindex [lindex $arguments [incr index]] 0]
      }
      -clock {
        set clock [get_name [get_clocks [lindex $arguments [incr index]]]]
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
  set key "$clock [get_full_name $reference]"
  if {![dict exists $arrivals $key]} {
    with_output_to_variable text [list report_arrival -digits 6 $reference]
    set at [string first "($clock ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+[string length "($clock ^) r "] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock readable at the reference pin [get_full_name $reference]"
    }
    dict set arrivals $key [list $early $late]
  }
  lassign [dict get $arrivals $key] early late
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
set reference_list [open $timing_out/references.tsv w]
dict for {key arrival} $arrivals {
  puts $reference_list [join [concat $key $arrival] \t]
}
close $reference_list

source [file dirname [info script]]/timing_report.tcl
