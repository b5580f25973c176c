lassign $argv top out_dir sdc vt_list dont_use
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set libraries {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_liberty {*}$libraries

# Scan flops are barred too, since the layout swaps every flop for its twin after the floorplan.
set_dont_use [concat $dont_use SDF*]

# SETTINGS
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results
stat
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
