# SIMULATOR FOR THE PROJECT CHECKS
CHECKS_SIMULATOR := poppy

# $(call checks_simulate,FILE_LISTS,TOP,PLUSARGS,LOG) runs one four-state simulation without cell
# timing on four threads, and prints the end of the log when it fails.
checks_simulate = taskset -c $(CHECKS_CPUS) $(CHECKS_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 4 \
    $(foreach list,$(1),-f $(list)) --top $(2) $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
