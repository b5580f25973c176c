.PHONY: timing-reports timing-reports-tile timing-reports-top timing-reports-flat

# TIMING REPORTS
# Setup and hold by path group and by clock pair, and the clock trees, for each level and for the flat design,
# in both modes at SS and FF. Each level, mode and corner is a session of its own in the router's timer, on the
# DEF that sign-off checked, the sign-off parasitics of that corner and the project's constraints of that mode, whose port
# budgets then count from the register nearest the mean clock arrival at that corner, as in sign-off.
# TIMING_RESOLVED=build/handoff reads the resolved hand-off constraints instead, whose reference registers were
# chosen at SS.
TIMING := $(BUILD)/timing
TIMING_CPUS ?= 12-13
TIMING_THREADS ?= 2
TIMING_MEMORY_GB ?= 5
TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF
TIMING_SCRIPTS := flow/common/timing_groups.tcl flow/common/timing_report.tcl
TIMING_SUMMARY := flow/common/timing_summary.py
TIMING_SIGNOFF ?= $(BUILD)/signoff
TIMING_RESOLVED ?=
# TIMING_RECORD=runs writes a short copy of each summary to runs/timing_NAME.txt for the run record. The flat
# summary's copy carries the variant's suffix, since both designs keep theirs in runs/.
TIMING_RECORD ?=
timing_excerpt = $(TIMING_RECORD)/timing_$(notdir $(1))$(if $(filter flat,$(notdir $(1))),$(VARIANT:%=_%)).txt
TIMING_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
TIMING_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
TIMING_TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
TIMING_TOP_LEFS := $(TIMING_TILE_LEFS) $(TILE_LEF) $(SRAM_LEF)

timing-reports:
	@failed=""; \
	for level in tile top flat; do \
	  $(MAKE) --no-print-directory timing-reports-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing reports failed:$$failed"; exit 1; fi

$(TIMING)/%/summary.tsv: TOOL_THREADS = $(TIMING_THREADS)

# A session's mode and corner come from its folder's name, such as func_SS.
timing_mode = $(firstword $(subst _, ,$*))
timing_corner = $(lastword $(subst _, ,$*))
timing_role = $(if $(filter FF,$(timing_corner)),fast,slow)
timing_sdc = $(strip $(if $(TIMING_RESOLVED),$(TIMING_RESOLVED)/$(TIMING_MODULE)/$(TIMING_MODULE)_$(timing_mode).sdc,\
    $(PROJECT_ROOT)/constraints/$(TIMING_MODULE)/$(timing_mode).sdc))

# A session that stops leaves no summary.
define timing_session
rm -rf $(@D) && mkdir -p $(@D)
TIMING_CORNER=$(timing_corner) TIMING_VT_LIST="$(VT_LIST)" TIMING_LIBS="$(TIMING_LEVEL_LIBS)" \
    TIMING_LEFS="$(TIMING_LEVEL_LEFS)" TIMING_DEF=$(TIMING_LEVEL_DEF) TIMING_SPEF=$(TIMING_SIGNOFF)/$(TIMING_LEVEL)/parasitics/$(timing_corner).spef \
    TIMING_SDC=$(timing_sdc) TIMING_OUT=$(@D) \
    taskset -c $(TIMING_CPUS) $(call route_script,flow/common/timing_groups.tcl) > $(@D)/session.log 2>&1 \
    || { tail -5 $(@D)/session.log; rm -f $@; exit 1; }
endef

timing_commit = $$(git rev-parse --short HEAD) with $$(git status --porcelain --untracked-files=no | wc -l) tracked files changed

# $(call timing_summary,TITLE,FOLDER,OPTIONS) gathers the four sessions of one level into its summary.
define timing_summary
python3 $(TIMING_SUMMARY) --title "$(1) timing by path group, make timing-reports" \
    --sessions $(TIMING_SESSIONS:%=$(2)/%) --root $(PROJECT_ROOT) --out $(2) $(3) \
    $(if $(TIMING_RECORD),--excerpt $(call timing_excerpt,$(2)) --commit "$(timing_commit)") \
    > $(2)/summary.log \
    || { tail -n 25 $(2)/summary.log; exit 1; }
tail -n 1 $(2)/summary.log
endef

# TILE
TIMING_TILE := $(TIMING)/$(TILE_LEVEL)
TIMING_TILE_INPUTS := $(TIMING_TILE_DEF) $(foreach corner,SS FF,$(TIMING_SIGNOFF)/$(TILE_LEVEL)/parasitics/$(corner).spef) \
    $(foreach mode,func shift,$(if $(TIMING_RESOLVED),$(TIMING_RESOLVED)/fsched_tile/fsched_tile_$(mode).sdc,\
    constraints/fsched_tile/$(mode).sdc))

$(TIMING_TILE)/%/summary.tsv: TIMING_LEVEL = $(TILE_LEVEL)
$(TIMING_TILE)/%/summary.tsv: TIMING_MODULE = fsched_tile
$(TIMING_TILE)/%/summary.tsv: TIMING_LEVEL_DEF = $(TIMING_TILE_DEF)
$(TIMING_TILE)/%/summary.tsv: TIMING_LEVEL_LEFS = $(TIMING_TILE_LEFS)
$(TIMING_TILE)/%/summary.tsv: TIMING_LEVEL_LIBS =

$(TIMING_TILE)/%/summary.tsv: $(TIMING_SCRIPTS) $(TIMING_TILE_INPUTS)
	$(timing_session)

timing-reports-tile: $(TIMING_SESSIONS:%=$(TIMING_TILE)/%/summary.tsv)
	$(call timing_summary,$(TILE_LEVEL),$(TIMING_TILE),--signoff $(TILE_LEVEL)=$(TIMING_SIGNOFF)/$(TILE_LEVEL)/report.json \
	    --compare $(TILE_LEVEL))

# TOP
# The top reads the tile's LEF and timing view and the SRAM's LEF and Liberty, each view of the session's corner.
TIMING_TOP := $(TIMING)/$(TOP_LEVEL)
TIMING_TOP_INPUTS := $(TIMING_TOP_DEF) $(TILE_LEF) $(foreach corner,SS FF,$(TIMING_SIGNOFF)/$(TOP_LEVEL)/parasitics/$(corner).spef) \
    $(foreach mode,func shift,$(if $(TIMING_RESOLVED),$(TIMING_RESOLVED)/fsched/fsched_$(mode).sdc,\
    constraints/fsched/$(mode).sdc)) \
    $(TILE_ABSTRACT)/fsched_tile_slow.lib $(TILE_ABSTRACT)/fsched_tile_fast.lib

$(TIMING_TOP)/%/summary.tsv: TIMING_LEVEL = $(TOP_LEVEL)
$(TIMING_TOP)/%/summary.tsv: TIMING_MODULE = fsched
$(TIMING_TOP)/%/summary.tsv: TIMING_LEVEL_DEF = $(TIMING_TOP_DEF)
$(TIMING_TOP)/%/summary.tsv: TIMING_LEVEL_LEFS = $(TIMING_TOP_LEFS)
$(TIMING_TOP)/%/summary.tsv: TIMING_LEVEL_LIBS = $(TILE_ABSTRACT)/fsched_tile_$(timing_role).lib $(SRAM_LIB)

$(TIMING_TOP)/%/summary.tsv: $(TIMING_SCRIPTS) $(TIMING_TOP_INPUTS)
	$(timing_session)

timing-reports-top: $(TIMING_SESSIONS:%=$(TIMING_TOP)/%/summary.tsv)
	$(call timing_summary,$(TOP_LEVEL),$(TIMING_TOP),--signoff $(TOP_LEVEL)=$(TIMING_SIGNOFF)/$(TOP_LEVEL)/report.json \
	    --compare $(TOP_LEVEL))

# FLAT
# The flat timing check's own sessions, which link both levels' sign-off netlists and parasitics, write the same
# reports. Their worst slack is shown beside both levels' sign-off figures and is not held to them, because a
# flat session times the tile's netlist where the top's sign-off times its view.
TIMING_FLAT := $(TIMING)/flat

timing-reports-flat:
	python3 checks/flat_timing.py --tile-signoff $(TIMING_SIGNOFF)/$(TILE_LEVEL) --top-signoff $(TIMING_SIGNOFF)/$(TOP_LEVEL) \
	    --platform $(PLATFORM_DIR) --sta $(ROUTER) --out $(TIMING_FLAT) --cpus $(TIMING_CPUS) \
	    --memory-gb $(TIMING_MEMORY_GB) --reuse --groups --sessions $(subst _,:,$(TIMING_SESSIONS))
	$(call timing_summary,flat $(TOP_LEVEL),$(TIMING_FLAT),--signoff $(TOP_LEVEL)=$(TIMING_SIGNOFF)/$(TOP_LEVEL)/report.json \
	    --signoff $(TILE_LEVEL)=$(TIMING_SIGNOFF)/$(TILE_LEVEL)/report.json)
