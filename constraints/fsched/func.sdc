# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk]

# clk_axi is divided from the same source as clk outside the block, and rises
# at every other rising edge of clk.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two clock pins may arrive up to 30 ps apart, early or late, so paths
# between the clocks carry that window on top of the 40 and 10 ps.
set_clock_uncertainty -setup 70 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 70 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 40 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 40 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# MODE
# Functional mode: both root clock muxes pass clk and clk_axi, and every scan
# flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# TRAFFIC-MANAGER LINKS
set tm_inputs [get_ports {tm_req_valid tm_req_arr* tm_req_ans* tm_gnt_ready}]
set tm_outputs [get_ports {tm_req_ready tm_gnt_valid tm_gnt_flow tm_gnt_len}]
set_input_delay {*}$core_outside -max 680 $tm_inputs
set_input_delay {*}$core_outside -min 0 $tm_inputs
set_output_delay {*}$core_outside -max 680 $tm_outputs
set_output_delay {*}$core_outside -min 0 $tm_outputs

# CROSSBAR LINKS
set xb_inputs [get_ports {xb_st_valid xb_st_arr* xb_st_ans* xb_deq_ready}]
set xb_outputs [get_ports {xb_st_ready xb_deq_valid xb_deq_queue xb_deq_len}]
set_input_delay {*}$core_outside -max 500 $xb_inputs
set_input_delay {*}$core_outside -min 0 $xb_inputs
set_output_delay {*}$core_outside -max 500 $xb_outputs
set_output_delay {*}$core_outside -min 0 $xb_outputs

# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN PORTS
# The chains carry no data in functional mode. Half a core period keeps their
# paths timed without a budget of their own. The last chain holds the AXI
# flops, whose tree is about 340 ps shorter than the strips', so its two
# ports are timed against clk_axi. Against clk_core they took a chain of 22
# hold buffers, which then missed setup.
set axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_name $port] eq "scan_in\[$axi_chain\]"} {
    set axi_scan_in $port
  } elseif {[get_name $port] eq "scan_out\[$axi_chain\]"} {
    set axi_scan_out $port
  } elseif {[string match scan_in* [get_name $port]]} {
    lappend core_scan_in $port
  } else {
    lappend core_scan_out $port
  }
}
set_input_delay {*}$core_outside -max 625 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 625 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 625 $axi_scan_in
set_input_delay {*}$axi_outside -min 0 $axi_scan_in
set_output_delay {*}$axi_outside -max 625 $axi_scan_out
set_output_delay {*}$axi_outside -min 0 $axi_scan_out

# RESETS
# rst_n and rst_axi_n are asynchronous at the pins and are synchronised in
# their own domains. Their wire to the first stage is bounded to one core
# period, and hold is not checked because no clock edge at the pin exists.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
