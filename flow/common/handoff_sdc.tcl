source [file dirname [info script]]/load_layout.tcl

# PROJECT CONSTRAINTS
# The port delays take their reference register from the clock tree, so the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)

# SLACK FOR THE READ-BACK CHECK
set slack [open $::env(HANDOFF_SLACK) w]
puts $slack "worst [worst_slack -max] [worst_slack -min]"
foreach pin [sta::endpoints] {
  puts $slack "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $slack

# RESOLVED CONSTRAINTS
write_sdc -digits 6 $::env(HANDOFF_SDC)
