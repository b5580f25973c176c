source $::env(TOP_FUNC_SDC)

# MODE
# The layout flow leaves the shift enable free, so that the chains' hold is
# repaired along with the functional paths. Sign-off holds scan_en constant in
# each mode, so its own setup is never timed there, and it gets no budget here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
