# SIMULATOR FOR THE PROJECT CHECKS
CHECKS_SIMULATOR := poppy

# $(call checks_simulate,FILE_LISTS,TOP,PLUSARGS,LOG) runs one four-state simulation without cell
# timing on four threads, and prints the end of the log when it fails.
checks_simulate = taskset -c $(CHECKS_CPUS) $(CHECKS_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 4 \
    $(foreach list,$(1),-f $(list)) --top $(2) $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

# $(call checks_activity,FILE_LISTS,TOP,PLUSARGS,LOG,SAIF,SCOPE,FROM_PS) runs one simulation as checks_simulate does
# and writes the toggle counts and state times of every net under SCOPE as SAIF from FROM_PS picoseconds to the end.
# Registers start at 0, because a scan flop without reset that ends a chain keeps scan_out unknown until it is
# loaded, and the bench counts that as an error. The SAIF is written beside its name and moved there on success.
checks_activity = taskset -c $(CHECKS_CPUS) $(CHECKS_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 4 --x-initial 0 \
    $(foreach list,$(1),-f $(list)) --top $(2) $(3) --activity $(5).partial --activity-scope $(6) --activity-from $(7) \
    > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; mv $(5).partial $(5)

# $(call checks_simulate_zero,FILE_LISTS,TOP,PLUSARGS,LOG) runs one simulation as checks_simulate does, with the
# registers starting at 0 as in checks_activity.
checks_simulate_zero = taskset -c $(CHECKS_CPUS) $(CHECKS_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 4 \
    --x-initial 0 $(foreach list,$(1),-f $(list)) --top $(2) $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
