# TOP BENCH
BENCH_BUILD ?= $(BUILD)/bench
BENCH_CPUS  ?= 0-3
BENCH_SEED  ?= 1
BENCH_PERIOD_NS ?= 1.25
BENCH_TESTS := sustained virus latency permutation fairness backpressure axi reset_core reset_axi reset_both errors

# Runs of the project's bench that the sign-off's list leaves out, which matches BENCH_TESTS.
BENCH_OWN_TESTS := error_sweep axi_reset_cuts
BENCH_RUNS := $(BENCH_TESTS) $(BENCH_OWN_TESTS)

BENCH_RTL     := rtl/fsched_pkg.sv $(filter-out rtl/fsched_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/fsched_tb_pkg.sv tb/fsched_tm_model.sv tb/fsched_xb_model.sv \
    tb/fsched_axi_master.sv tb/fsched_ref_model.sv tb/fsched_tb.sv
BENCH_CELLS   := $(BENCH_BUILD)/cells/kit_cells.sv
BENCH_PROBES  := tb/fsched_gate_probe.sv
BENCH_LIST    := $(BENCH_BUILD)/files.f
BENCH_PROGRAM := $(BENCH_BUILD)/verilator/bench

.PHONY: bench bench-list $(BENCH_RUNS:%=bench-%)

# KIT CELLS
# The wrappers instantiate three kit cells, whose shipped models Verilator can't read, so
# plain models of their functions are written into the build folder.
$(BENCH_CELLS):
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' \
	  'module INVx1_ASAP7_75t_R (input logic A, output logic Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

# FILE LIST
# The project's bench adds the clock-gate probes, which the sign-off bench leaves out.
$(BENCH_LIST): $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_PROBES) tb/bench.mk
	printf '%s\n' +define+FSCHED_GATE_PROBE $(RTL_DEFINES:%=+define+%) $(BENCH_CELLS) $(BENCH_RTL) tb/models/fakeram7_128x64.sv \
	  $(BENCH_SOURCES) $(BENCH_PROBES) > $@

bench-list: $(BENCH_LIST)

# VERILATOR BUILD AND RUNS
$(BENCH_PROGRAM): $(BENCH_LIST)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -j 4 --top-module fsched_tb -o bench \
	  --Mdir $(BENCH_BUILD)/verilator -f $(BENCH_LIST) > $(BENCH_BUILD)/verilator.log 2>&1

$(BENCH_RUNS:%=bench-%): bench-%: $(BENCH_PROGRAM)
	mkdir -p $(BENCH_BUILD)/logs
	taskset -c $(firstword $(subst -, ,$(BENCH_CPUS))) $(BENCH_PROGRAM) +test=$* +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/$*.log 2>&1; \
	  status=$$?; grep '^FIGURE' $(BENCH_BUILD)/logs/$*.log; tail -n 1 $(BENCH_BUILD)/logs/$*.log; exit $$status

bench: $(BENCH_PROGRAM)
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; \
	for test in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  taskset -c $(firstword $(subst -, ,$(BENCH_CPUS))) $(BENCH_PROGRAM) +test=$$test +seed=$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/$$test.log 2>&1 || status=1; \
	  end=$$(date +%s.%N); \
	  printf '%-13s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/logs/$$test.log | tail -n 1)"; \
	done; \
	grep -h '^FIGURE' $(BENCH_BUILD)/logs/*.log; \
	exit $$status
