# PROJECT CHECKS
# Each check reads what the layout and sign-off runs left in build/ and fails when that is missing.
-include tools/checks_sim.mk
checks_simulate ?= echo "no simulator is configured for the checks"; exit 1
checks_activity ?= echo "no simulator is configured for the checks"; exit 1

CHECKS_BUILD := $(BUILD)/checks
CHECKS_CPUS ?= 0-3
CHECK_TILE_RESULTS := $(BUILD)/tile/orfs/results/asap7/fsched_tile/base
CHECK_TOP_RESULTS := $(BUILD)/top/orfs/results/asap7/fsched/base

# The latest netlist and DEF of each level, the final ones once they exist.
latest = $(firstword $(wildcard $(addprefix $(1)/,$(2))) $(1)/$(firstword $(2)))
CHECK_TILE_NETLIST ?= $(call latest,$(CHECK_TILE_RESULTS),6_final.v 3_place.v)
CHECK_TOP_NETLIST ?= $(call latest,$(CHECK_TOP_RESULTS),6_final.v 3_place.v)
CHECK_TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)
CHECK_LAYOUT_STAGES := 6_final.def 5_route.def 4_cts.def 3_place.def
CHECK_TILE_DEF ?= $(call latest,$(CHECK_TILE_RESULTS),$(CHECK_LAYOUT_STAGES))
CHECK_TOP_DEF ?= $(call latest,$(CHECK_TOP_RESULTS),$(CHECK_LAYOUT_STAGES))

CHECK_TARGETS := check-scan-tile check-scan-top check-slvt check-xprop check-flat-timing check-ir-clock check-skew \
    check-power-runs
.PHONY: checks $(CHECK_TARGETS)

# SCAN SHIFT
# $(call check_scan,TOP,FOLDER,NETLISTS,MODELS) traces every chain in the netlists, then shifts a
# stimulus through all of them at once and compares each scan output with its chain's input.
define check_scan
rm -rf $(2) && mkdir -p $(2)
@echo "netlists: $(3)"
python3 checks/scan_chains.py prepare --top $(1) --out $(2) $(3:%=--netlist %)
python3 checks/cell_models.py --platform $(PLATFORM_DIR) --out $(2)/cells.v $(3)
printf '%s\n' $(2)/cells.v $(4) $(3) tb/fsched_scan_tb.sv > $(2)/files.f
$(call checks_simulate,$(2)/files.f $(2)/defines.f,fsched_scan_tb,+stimulus=$(2)/stimulus.mem,$(2)/simulation.log)
python3 checks/scan_chains.py compare --top $(1) --out $(2) --log $(2)/simulation.log
endef

check-scan-tile:
	$(call check_scan,fsched_tile,$(CHECKS_BUILD)/scan_tile,$(CHECK_TILE_NETLIST))

check-scan-top:
	$(call check_scan,fsched,$(CHECKS_BUILD)/scan_top,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),tb/models/fakeram7_128x64.sv)

# SLVT SHARE
check-slvt:
	python3 checks/slvt_share.py --level $(TILE_LEVEL) $(CHECK_TILE_DEF) --level $(TOP_LEVEL) $(CHECK_TOP_DEF)

# UNKNOWN OUTPUTS AFTER RESET
CHECK_RTL ?= rtl/fsched_pkg.sv $(filter-out rtl/fsched_pkg.sv,$(sort $(wildcard rtl/*.sv)))

check-xprop:
	rm -rf $(CHECKS_BUILD)/xprop && mkdir -p $(CHECKS_BUILD)/xprop
	python3 checks/cell_models.py --platform $(PLATFORM_DIR) --out $(CHECKS_BUILD)/xprop/cells.v $(CHECK_RTL)
	printf '%s\n' $(RTL_DEFINES:%=+define+%) $(CHECKS_BUILD)/xprop/cells.v $(CHECK_RTL) tb/models/fakeram7_128x64.sv tb/fsched_xcheck_tb.sv \
	    > $(CHECKS_BUILD)/xprop/files.f
	$(call checks_simulate,$(CHECKS_BUILD)/xprop/files.f,fsched_xcheck_tb,,$(CHECKS_BUILD)/xprop/simulation.log)
	grep '^XCHECK' $(CHECKS_BUILD)/xprop/simulation.log
	grep -q '^XCHECK PASS' $(CHECKS_BUILD)/xprop/simulation.log

# FLAT TIMING
# Both levels' sign-off netlists and parasitics, linked flat in the router's timer. Each mode and corner is a
# session of its own, and a session is kept while none of its inputs has changed. Each session is capped at
# CHECK_FLAT_MEMORY_GB, because the stand-alone timer outgrew 22 GB with the tile's parasitics on all eight
# copies; the router's timer takes about 3 GB. A session that outgrows its cap fails, never passes.
CHECK_FLAT := $(CHECKS_BUILD)/flat
CHECK_FLAT_MEMORY_GB ?= 16
CHECK_FLAT_CPUS ?= $(CHECKS_CPUS)
CHECK_FLAT_OPTIONS ?=
flat_timing = python3 checks/flat_timing.py --tile-signoff $(CHECK_TILE_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) \
    --platform $(PLATFORM_DIR) --sta $(ROUTER) --out $(CHECK_FLAT) --cpus $(CHECK_FLAT_CPUS) --memory-gb $(CHECK_FLAT_MEMORY_GB) --reuse \
    $(CHECK_FLAT_OPTIONS) $(1)

check-flat-timing:
	$(call flat_timing,--sessions func:SS func:FF shift:SS shift:FF)

# CLOCK ARRIVAL ACROSS LEVELS
check-skew:
	$(call flat_timing,--sessions func:SS func:FF --no-verdict)
	python3 checks/clock_skew.py --flat $(CHECK_FLAT)

# IR DROP AT CLOCK-TREE CELLS AND FLAT SUMS
check-ir-clock:
	python3 checks/ir_clock.py --tile-signoff $(CHECK_TILE_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF)

# POWER OF EVERY BENCH RUN
# Each bench run on both final netlists at zero delay, with its activity from the release of the first reset to the
# end, and its power on both final layouts at SS. Every tile instance is taken on the tile's layout, and the top's
# total adds its own cells, the SRAM at its Liberty power plus the specification's 4 mW, and the eight tiles. The
# reference run (the virus) must draw at least as much as every other run in each half of every tile instance, in
# each tile's total and the hottest tile, in each region of the top's own cells, their sum and the top's total. It
# must also load the tile instance that the tile's design description names for sign-off at least as hard as any
# other tile. The first reset ends at 25.625 ns in every run (CORE_RESET_CYCLES + 4 core cycles, then an AXI edge),
# and the check fails when the bench says otherwise. A run's activity is kept until its netlists or bench change.
POWER_RUNS_BUILD := $(CHECKS_BUILD)/power_runs
POWER_REFERENCE ?= virus
POWER_RELEASE_PS := 25625
POWER_TILE_RESULTS := $(CHECK_TILE_RESULTS)
POWER_TOP_RESULTS := $(CHECK_TOP_RESULTS)
POWER_TILE_LIB ?= $(TILE_LIB_SLOW)
POWER_TILE_SDC ?= $(BUILD)/handoff/fsched_tile/fsched_tile_func.sdc
POWER_TOP_SDC ?= $(BUILD)/handoff/fsched/fsched_func.sdc
POWER_SRAM := fakeram7_128x64
POWER_SRAM_INSTANCE := u_weight_table.u_sram.u_macro
POWER_TILE_DESIGN ?= $(TILE_DESIGN)
POWER_TILE_SCOPES := $(foreach tile,0 1 2 3 4 5 6 7,fsched_tb/dut/g_tile[$(tile)].u_tile)
POWER_NETLISTS := $(POWER_TILE_RESULTS)/6_final.v $(POWER_TOP_RESULTS)/6_final.v
POWER_BENCH := rtl/fsched_pkg.sv $(BENCH_SOURCES) tb/fsched_power_window.sv
POWER_LIST := $(POWER_RUNS_BUILD)/files.f
power_runs = python3 checks/power_runs.py $(1) --design $(TOP_DESIGN) --bench tb/fsched_tb.sv

.PHONY: power-runs-report

check-power-runs:
	@runs="$$($(call power_runs,runs))" || exit 1; \
	echo "runs: $$runs"; \
	$(MAKE) --no-print-directory power-runs-report POWER_RUN_NAMES="$$runs"

$(POWER_LIST): $(POWER_NETLISTS) $(POWER_BENCH) tb/models/$(POWER_SRAM).sv checks/cell_models.py
	mkdir -p $(POWER_RUNS_BUILD)/activity
	python3 checks/cell_models.py --platform $(PLATFORM_DIR) --out $(POWER_RUNS_BUILD)/cells.v $(POWER_NETLISTS)
	printf '%s\n' $(RTL_DEFINES:%=+define+%) $(POWER_RUNS_BUILD)/cells.v $(POWER_NETLISTS) tb/models/$(POWER_SRAM).sv $(POWER_BENCH) > $@

$(POWER_RUNS_BUILD)/activity/%.saif: $(POWER_LIST)
	$(call checks_activity,$(POWER_LIST),fsched_tb,+test=$*,$(POWER_RUNS_BUILD)/activity/$*.log,$@,fsched_tb.dut,$(POWER_RELEASE_PS))

# The bench's own runs on both final netlists alone, as the power check simulates them, without the activity.
.PHONY: netlist-own-runs

netlist-own-runs: $(POWER_LIST)
	@mkdir -p $(POWER_RUNS_BUILD)/own
	@status=0; \
	for test in $(BENCH_OWN_TESTS); do \
	  ( $(call checks_simulate_zero,$(POWER_LIST),fsched_tb,+test=$$test,$(POWER_RUNS_BUILD)/own/$$test.log) ) || status=1; \
	  printf '%-13s %s\n' $$test "$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_RUNS_BUILD)/own/$$test.log | tail -n 1)"; \
	done; \
	exit $$status

# $(call power_session,LEVEL,ODB,SPEF,SDC,LIBRARIES,SCOPES,SRAM) reads every run's activity on one layout.
define power_session
rm -rf $(POWER_RUNS_BUILD)/$(1) && mkdir -p $(POWER_RUNS_BUILD)/$(1)
POWER_VT_LIST="$(VT_LIST)" POWER_LIBS="$(5)" POWER_ODB=$(2) POWER_SPEF=$(3) POWER_SDC=$(4) POWER_SCOPES="$(6)" \
    POWER_SRAM_MASTER="$(7)" POWER_RUNS="$(POWER_RUN_NAMES)" POWER_ACTIVITY=$(POWER_RUNS_BUILD)/activity \
    POWER_OUT=$(POWER_RUNS_BUILD)/$(1) taskset -c $(CHECKS_CPUS) $(call route_script,checks/power_runs.tcl) \
    > $(POWER_RUNS_BUILD)/$(1).log 2>&1 || { tail -20 $(POWER_RUNS_BUILD)/$(1).log; exit 1; }
endef

power-runs-report: TOOL_THREADS = 4
power-runs-report: $(POWER_RUN_NAMES:%=$(POWER_RUNS_BUILD)/activity/%.saif)
	@[ -n "$(POWER_RUN_NAMES)" ] || { echo "power of the bench runs: FAIL, no run named"; exit 1; }
	$(call power_session,tile,$(POWER_TILE_RESULTS)/6_final.odb,$(CHECK_TILE_SIGNOFF)/parasitics/SS.spef,$(POWER_TILE_SDC),,$(POWER_TILE_SCOPES),)
	$(call power_session,top,$(POWER_TOP_RESULTS)/6_final.odb,$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef,$(POWER_TOP_SDC),$(POWER_TILE_LIB) $(SRAM_LIB),fsched_tb/dut,$(POWER_SRAM))
	$(call power_runs,report) --tile-design $(POWER_TILE_DESIGN) --activity $(POWER_RUNS_BUILD)/activity \
	    --tile $(POWER_RUNS_BUILD)/tile --tile-scopes $(POWER_TILE_SCOPES:%='%') --top $(POWER_RUNS_BUILD)/top \
	    --sram $(POWER_SRAM_INSTANCE) --release-ps $(POWER_RELEASE_PS) \
	    --period-ns 1.25 --reference $(POWER_REFERENCE) --tile-signoff $(CHECK_TILE_SIGNOFF)/report.json \
	    --top-signoff $(CHECK_TOP_SIGNOFF)/report.json --out $(POWER_RUNS_BUILD) \
	    --inputs $(POWER_NETLISTS) $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef

# ALL CHECKS
# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_TARGETS)"
