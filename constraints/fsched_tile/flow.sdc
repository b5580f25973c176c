source $::env(PROJECT_ROOT)/constraints/fsched_tile/func.sdc

# MODE
# The flow leaves the shift enable free, so that the scan paths get their hold repaired along with the
# functional ones. Sign-off holds scan_en constant in each mode, so its own setup is never timed there, and
# it gets no setup budget here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
