source [file dirname [info script]]/../common/load_layout.tcl

# CONSTRAINTS
# The timing model would count the ports' driving cell into every arc, and the chip derates the model's arcs
# itself, so those lines are left out here.
set ::clock_tree_built 1
set constraints [open $::env(ABSTRACT_SDC)]
set lines [split [read $constraints] "\n"]
set lines [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
set lines [lsearch -all -inline -not -glob $lines "set_timing_derate *"]
close $constraints
eval [join $lines "\n"]
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name fsched_$::env(ABSTRACT_ROLE) -cell_name fsched $::env(ABSTRACT_LIB)

if {![info exists ::env(ABSTRACT_LEF)]} { exit }

# ABSTRACT
# The chip reaches the supply only at the bumps, so the supply pins keep the M8 and M9 straps alone. Every
# layer in use is closed over the die.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# CLOCK PINS
# Each clock port feeds an input buffer ahead of its root mux, so the layout takes its net for a signal. The
# chip must route and time it as a clock.
foreach name $::env(ABSTRACT_CLOCK_PINS) {
  set bterm [$block findBTerm $name]
  $bterm setSigType CLOCK
  [$bterm getNet] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
