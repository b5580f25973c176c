# CLOCKS
# Shift mode runs every chain from scan_clk, which both root muxes select.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: both root muxes pass scan_clk, and every scan flop and clock
# gate takes its test input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The weight-table SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# PORTS
# The tester drives and samples every port against scan_clk. clk and
# clk_axi reach only the unselected inputs of the root muxes.
set resets [get_ports {rst_n rst_axi_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n rst_axi_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# The resets stay asynchronous in shift mode, bounded as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
