# PROJECT CHECKS
# Each check reads what the layout and sign-off runs left in build/ and fails when that is missing.
-include tools/checks_sim.mk
checks_simulate ?= echo "no simulator is configured for the checks"; exit 1

CHECKS_BUILD := $(BUILD)/checks
CHECKS_CPUS ?= 0-3
CHECK_TILE_RESULTS := $(BUILD)/tile/orfs/results/asap7/fsched_tile/base
CHECK_TOP_RESULTS := $(BUILD)/top/orfs/results/asap7/fsched/base

# The latest netlist and DEF of each level, the final ones once they exist.
latest = $(firstword $(wildcard $(addprefix $(1)/,$(2))) $(1)/$(firstword $(2)))
CHECK_TILE_NETLIST ?= $(call latest,$(CHECK_TILE_RESULTS),6_final.v 3_place.v)
CHECK_TOP_NETLIST ?= $(call latest,$(CHECK_TOP_RESULTS),6_final.v 3_place.v)
CHECK_TILE_SIGNOFF ?= $(BUILD)/signoff/fsched_tile
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/fsched
CHECK_LAYOUT_STAGES := 6_final.def 5_route.def 4_cts.def 3_place.def
CHECK_TILE_DEF ?= $(call latest,$(CHECK_TILE_RESULTS),$(CHECK_LAYOUT_STAGES))
CHECK_TOP_DEF ?= $(call latest,$(CHECK_TOP_RESULTS),$(CHECK_LAYOUT_STAGES))

CHECK_TARGETS := check-scan-tile check-scan-top check-slvt check-xprop check-flat-timing check-ir-clock check-skew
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
	python3 checks/slvt_share.py --level fsched_tile $(CHECK_TILE_DEF) --level fsched $(CHECK_TOP_DEF)

# UNKNOWN OUTPUTS AFTER RESET
CHECK_RTL ?= rtl/fsched_pkg.sv $(filter-out rtl/fsched_pkg.sv,$(sort $(wildcard rtl/*.sv)))

check-xprop:
	rm -rf $(CHECKS_BUILD)/xprop && mkdir -p $(CHECKS_BUILD)/xprop
	python3 checks/cell_models.py --platform $(PLATFORM_DIR) --out $(CHECKS_BUILD)/xprop/cells.v $(CHECK_RTL)
	printf '%s\n' $(CHECKS_BUILD)/xprop/cells.v $(CHECK_RTL) tb/models/fakeram7_128x64.sv tb/fsched_xcheck_tb.sv \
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
