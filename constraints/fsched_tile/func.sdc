# CLOCK
create_clock -name clk_core -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Functional mode holds the shift enable low, so scan multiplexers and clock-gate test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY CELLS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
# The strips' registers drive the tile's inputs across up to 297 um of the top, and the tile registers every
# input and output next to its pins, so the wire outside takes the larger share of the period both ways.
set input_budget 800
set output_budget 800

# traffic-manager links, west strip
set_input_delay {*}$outside -max $input_budget [get_ports {req_* gnt_hold}]
set_input_delay {*}$outside -min 0 [get_ports {req_* gnt_hold}]
set_output_delay {*}$outside -max $output_budget [get_ports {gnt_valid gnt_flow gnt_len}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_flow gnt_len}]

# crossbar links, east strip
set_input_delay {*}$outside -max $input_budget [get_ports {st_* deq_hold}]
set_input_delay {*}$outside -min 0 [get_ports {st_* deq_hold}]
set_output_delay {*}$outside -max $output_budget [get_ports {deq_valid deq_queue deq_len}]
set_output_delay {*}$outside -min 0 [get_ports {deq_valid deq_queue deq_len}]

# credit and weight buses, middle channel
set_input_delay {*}$outside -max $input_budget [get_ports {credit_* weight_*}]
set_input_delay {*}$outside -min 0 [get_ports {credit_* weight_*}]

# reset, tile number and errors
set_input_delay {*}$outside -max $input_budget [get_ports {core_reset tile_id}]
set_input_delay {*}$outside -min 0 [get_ports {core_reset tile_id}]
set_output_delay {*}$outside -max $output_budget [get_ports link_error]
set_output_delay {*}$outside -min 0 [get_ports link_error]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
