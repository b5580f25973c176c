lassign $argv out_dir sdc vt_list macro_lefs macro_libs
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Cell libraries come first, because the first one read sets the time unit,
# then the views of the tile and the SRAM.
set libraries {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}$macro_lefs
read_liberty {*}$libraries
read_liberty {*}$macro_libs

# Flops without a scan twin are barred so that every register can become an SDFH later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF*}

# SETTINGS
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The tiles are hardened blocks: their RTL gives the ports, and their
# timing comes from the tile's own view.
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top fsched -blackbox fsched_tile {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results
stat
report_checks -path_count 10 -group_path_count 3
write_netlist $out_dir/fsched.v
write_register_record $out_dir/fsched.registers.tsv
