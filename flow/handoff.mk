.PHONY: runs-ir handoff handoff-check handoff-gather handoff-views handoff-timing handoff-manifest

# HAND-OFF SOURCES
# The hand-off gathers what the layout and sign-off runs left and rebuilds none of it. Each source can point
# at a copy, such as one kept while a new sign-off run empties its folder.
HANDOFF := $(BUILD)/handoff
override HANDOFF := $(abspath $(HANDOFF))
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_ABSTRACT)
HANDOFF_TILE_SYNTH ?= $(TILE_NETLIST)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_SYNTH ?= $(TOP_NETLIST)
HANDOFF_TIMING ?= $(BUILD)/timing
HANDOFF_THREADS ?= 4
PYTHON_EXE ?= python3

HANDOFF_TILE := $(HANDOFF)/fsched_tile
HANDOFF_TOP := $(HANDOFF)/fsched
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_RAILS := VDD VSS
HANDOFF_CLOCK_PINS := clk clk_axi scan_clk

# SIGN-OFF RUNS
# Every source must equal, by SHA-256, the input of the same name in the report of a passed sign-off run.
# The names are the paths that signoff-tile and signoff-top give, relative to the checkout.
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)
HANDOFF_TILE_RUN ?= $(notdir $(HANDOFF_TILE_SIGNOFF))
HANDOFF_TOP_RUN ?= $(notdir $(HANDOFF_TOP_SIGNOFF))

handoff_key = $(patsubst $(PROJECT_ROOT)/%,%,$(1))

HANDOFF_TILE_CHECKS := \
    --input gds $(call handoff_key,$(TILE_RESULTS)/6_final.gds) $(HANDOFF_TILE_RESULTS)/6_final.gds \
    --input def $(call handoff_key,$(TILE_RESULTS)/6_final.def) $(HANDOFF_TILE_RESULTS)/6_final.def \
    --input synth $(call handoff_key,$(TILE_NETLIST)) $(HANDOFF_TILE_SYNTH) \
    $(foreach mode,$(HANDOFF_MODES),--input sdc_$(mode) constraints/fsched_tile/$(mode).sdc constraints/fsched_tile/$(mode).sdc)

HANDOFF_TOP_CHECKS := \
    --input gds $(call handoff_key,$(TOP_RESULTS)/6_final.gds) $(HANDOFF_TOP_RESULTS)/6_final.gds \
    --input def $(call handoff_key,$(TOP_RESULTS)/6_final.def) $(HANDOFF_TOP_RESULTS)/6_final.def \
    --input synth $(call handoff_key,$(TOP_NETLIST)) $(HANDOFF_TOP_SYNTH) \
    $(foreach mode,$(HANDOFF_MODES),--input sdc_$(mode) constraints/fsched/$(mode).sdc constraints/fsched/$(mode).sdc) \
    --input tile_gds $(call handoff_key,$(TILE_GDS)) $(HANDOFF_TILE_RESULTS)/6_final.gds \
    --input tile_lef $(call handoff_key,$(TILE_LEF)) $(HANDOFF_TILE_VIEWS)/fsched_tile.lef \
    --input tile_lib_slow $(call handoff_key,$(TILE_LIB_SLOW)) $(HANDOFF_TILE_VIEWS)/fsched_tile_slow.lib \
    --input tile_lib_typical $(call handoff_key,$(TILE_LIB_TYPICAL)) $(HANDOFF_TILE_VIEWS)/fsched_tile_typical.lib \
    --input tile_lib_fast $(call handoff_key,$(TILE_LIB_FAST)) $(HANDOFF_TILE_VIEWS)/fsched_tile_fast.lib

HANDOFF_RECORDS := $(HANDOFF_LOGS)/fsched_tile.run $(HANDOFF_LOGS)/fsched.run

handoff:
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-gather
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-timing
	$(MAKE) --no-print-directory handoff-manifest

handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	echo "$$(git rev-parse HEAD) with $$(git status --porcelain --untracked-files=no | wc -l) tracked files changed" \
	    > $(HANDOFF_LOGS)/commit.txt
	python3 flow/common/handoff.py run --level $(TILE_LEVEL) --run $(HANDOFF_TILE_RUN) \
	    --report $(HANDOFF_TILE_SIGNOFF)/report.json --config signoff/$(TILE_LEVEL).toml $(HANDOFF_TILE_CHECKS) \
	    --record $(HANDOFF_LOGS)/fsched_tile.run
	python3 flow/common/handoff.py run --level $(TOP_LEVEL) --run $(HANDOFF_TOP_RUN) \
	    --report $(HANDOFF_TOP_SIGNOFF)/report.json --config signoff/$(TOP_LEVEL).toml $(HANDOFF_TOP_CHECKS) \
	    --record $(HANDOFF_LOGS)/fsched.run

# GATHERED VIEWS
# A file is copied only when its content changed, so that the views built from it are redone only then.
# Each file that the hand-off writes records its origin for the manifest.
handoff_copy = cmp -s $(1) $(2) || { mkdir -p $(dir $(2)) && cp $(1) $(2); }
handoff_origin = printf '%s\t%s\n' "$(patsubst $(HANDOFF)/%,%,$(1))" "$(2)" >> $(HANDOFF_LOGS)/origins.txt

# $(call handoff_signoff,LEVEL,SIGNOFF,RUN) takes the parasitics, IR tables and timing reports of one run.
define handoff_signoff
for corner in $(HANDOFF_CORNERS); do \
  $(call handoff_copy,$(2)/parasitics/$$corner.spef,$(HANDOFF)/$(1)/$(1)_$$corner.spef) && \
  $(call handoff_origin,$(HANDOFF)/$(1)/$(1)_$$corner.spef,parasitics/$$corner.spef of $(3)); \
done
for rail in $(HANDOFF_RAILS); do \
  $(call handoff_copy,$(2)/ir/$$rail.voltage.csv,$(HANDOFF)/$(1)/ir/$$rail.voltage.csv) && \
  $(call handoff_origin,$(HANDOFF)/$(1)/ir/$$rail.voltage.csv,ir/$$rail.voltage.csv of $(3)); \
done
rm -rf $(HANDOFF)/$(1)/timing
cd $(2) && cp --parents timing/*/*/*.rpt $(HANDOFF)/$(1)/
cd $(HANDOFF)/$(1) && for report in timing/*/*/*.rpt; do \
  $(call handoff_origin,$(HANDOFF)/$(1)/$$report,$$report of $(3)); \
done
endef

# Earlier hand-offs kept one SPEF a level under the level's name.
handoff-gather:
	@missing=0; for file in $(foreach signoff,$(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
	    $(HANDOFF_CORNERS:%=$(signoff)/parasitics/%.spef) $(HANDOFF_RAILS:%=$(signoff)/ir/%.voltage.csv)); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	rm -f $(HANDOFF_TILE)/fsched_tile.spef $(HANDOFF_TOP)/fsched.spef
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.gds,$(HANDOFF_TILE)/fsched_tile.gds)
	$(call handoff_origin,$(HANDOFF_TILE)/fsched_tile.gds,$(call handoff_key,$(TILE_RESULTS))/6_final.gds checked by $(HANDOFF_TILE_RUN))
	$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fsched_tile.lef,$(HANDOFF_TILE)/fsched_tile.lef)
	$(call handoff_origin,$(HANDOFF_TILE)/fsched_tile.lef,$(call handoff_key,$(TILE_LEF)) read by $(HANDOFF_TOP_RUN))
	for role in slow typical fast; do \
	  $(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fsched_tile_$$role.lib,$(HANDOFF_TILE)/fsched_tile_$$role.lib) && \
	  $(call handoff_origin,$(HANDOFF_TILE)/fsched_tile_$$role.lib,$(call handoff_key,$(TILE_VIEWS))/fsched_tile_$$role.lib read by $(HANDOFF_TOP_RUN)); \
	done
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,$(HANDOFF_TOP)/fsched.gds)
	$(call handoff_origin,$(HANDOFF_TOP)/fsched.gds,$(call handoff_key,$(TOP_RESULTS))/6_final.gds checked by $(HANDOFF_TOP_RUN))
	$(call handoff_signoff,fsched_tile,$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE_RUN))
	$(call handoff_signoff,fsched,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RUN))

# BUILT VIEWS
# Every view of the layout is made from the DEF that sign-off checked, loaded on the kit's LEFs.
HANDOFF_TILE_DEF := $(HANDOFF_TILE_RESULTS)/6_final.def
HANDOFF_TOP_DEF := $(HANDOFF_TOP_RESULTS)/6_final.def
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_TILE_LEFS := $(HANDOFF_TECH_LEF) $(CELL_LEFS)
HANDOFF_TOP_LEFS := $(HANDOFF_TILE_LEFS) $(HANDOFF_TILE)/fsched_tile.lef $(SRAM_LEF)

HANDOFF_VIEWS := $(HANDOFF_TILE)/fsched_tile.v $(HANDOFF_TOP)/fsched.v \
    $(HANDOFF_TOP)/fsched.lef $(foreach role,slow typical fast,$(HANDOFF_TOP)/fsched_$(role).lib) \
    $(HANDOFF_MODES:%=$(HANDOFF_TILE)/fsched_tile_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_TOP)/fsched_%.sdc) \
    $(foreach level,$(HANDOFF_TILE) $(HANDOFF_TOP),$(HANDOFF_RAILS:%=$(level)/ir/%.png) $(HANDOFF_RAILS:%=$(level)/ir/%_clock.png)) \
    $(HANDOFF_TOP)/readback.txt

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_VIEWS): TOOL_THREADS = $(HANDOFF_THREADS)

# NETLISTS
# $(call handoff_netlist,DEF,LEFS,NETLIST,RUN) writes the netlist without and with supply pins.
define handoff_netlist
mkdir -p $(HANDOFF_LOGS)
LAYOUT_LEFS="$(2)" LAYOUT_DEF=$(1) NETLIST=$(3) NETLIST_PG=$(3:.v=.pg.v) \
    $(call route_script,flow/common/handoff_netlist.tcl) > $(HANDOFF_LOGS)/$(notdir $(3:.v=_netlist.log)) 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(notdir $(3:.v=_netlist.log)); exit 1; }
$(call handoff_origin,$(3),written from $(call handoff_key,$(1)) checked by $(4))
$(call handoff_origin,$(3:.v=.pg.v),written with supply pins from $(call handoff_key,$(1)) checked by $(4))
endef

HANDOFF_NETLIST_SCRIPTS := flow/common/handoff_netlist.tcl flow/common/load_layout.tcl

$(HANDOFF_TILE)/fsched_tile.v: $(HANDOFF_TILE_DEF) $(HANDOFF_NETLIST_SCRIPTS)
	$(call handoff_netlist,$<,$(HANDOFF_TILE_LEFS),$@,$(HANDOFF_TILE_RUN))

$(HANDOFF_TOP)/fsched.v: $(HANDOFF_TOP_DEF) $(HANDOFF_TILE)/fsched_tile.lef $(HANDOFF_NETLIST_SCRIPTS)
	$(call handoff_netlist,$<,$(HANDOFF_TOP_LEFS),$@,$(HANDOFF_TOP_RUN))

# TOP ABSTRACT
# One corner a session, as for the tile, so that each view keeps its own clock-to-output. Each corner reads
# the parasitics that sign-off extracted for it.
HANDOFF_ABSTRACT_INPUTS := $(HANDOFF_TOP_DEF) $(HANDOFF_TILE)/fsched_tile.lef flow/top/abstract.tcl \
    flow/common/load_layout.tcl $(TOP_FUNC_SDC)
handoff_abstract = LAYOUT_CORNER=$(1) LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(HANDOFF_TILE)/fsched_tile_$(2).lib $(SRAM_LIB)" \
    LAYOUT_LEFS="$(HANDOFF_TOP_LEFS)" LAYOUT_DEF=$(HANDOFF_TOP_DEF) LAYOUT_SPEF=$(HANDOFF_TOP)/fsched_$(1).spef \
    ABSTRACT_SDC=$(PROJECT_ROOT)/$(TOP_FUNC_SDC) ABSTRACT_ROLE=$(2) ABSTRACT_LIB=$(HANDOFF_TOP)/fsched_$(2).lib \
    ABSTRACT_CLOCK_PINS="$(HANDOFF_CLOCK_PINS)"
handoff_abstract_origin = $(call handoff_origin,$(HANDOFF_TOP)/fsched_$(2).lib,timing model at $(1) of $(call handoff_key,$(HANDOFF_TOP_DEF)) with fsched_$(1).spef and $(TOP_FUNC_SDC))

$(HANDOFF_TOP)/fsched.lef: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TOP)/fsched_SS.spef $(HANDOFF_TILE)/fsched_tile_slow.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,SS,slow) ABSTRACT_LEF=$@ $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_slow.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_slow.log; exit 1; }
	$(call handoff_origin,$@,abstract of $(call handoff_key,$(HANDOFF_TOP_DEF)) checked by $(HANDOFF_TOP_RUN))
	$(call handoff_abstract_origin,SS,slow)

$(HANDOFF_TOP)/fsched_slow.lib: $(HANDOFF_TOP)/fsched.lef ;

$(HANDOFF_TOP)/fsched_typical.lib: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TOP)/fsched_TT.spef $(HANDOFF_TILE)/fsched_tile_typical.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,TT,typical) $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_typical.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_typical.log; exit 1; }
	$(call handoff_abstract_origin,TT,typical)

$(HANDOFF_TOP)/fsched_fast.lib: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TOP)/fsched_FF.spef $(HANDOFF_TILE)/fsched_tile_fast.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,FF,fast) $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_fast.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_fast.log; exit 1; }
	$(call handoff_abstract_origin,FF,fast)

# RESOLVED CONSTRAINTS
# The project's constraints take the port registers' mean clock arrival from a procedure of the sign-off
# command. Each mode is read once on the routed layout at SS and written out with that register named, then
# read back in a fresh session without the procedure. There the worst setup and hold slack, and both at every
# endpoint, must match within 1 ps, so that a constraint lost off the worst path is caught too. A file that
# fails keeps the name .unchecked.
# $(call handoff_sdc,DEF,LEFS,SPEF,LIBRARIES,PROJECT_SDC,TARGET)
define handoff_sdc
mkdir -p $(HANDOFF_LOGS)
LAYOUT_CORNER=SS LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(4)" LAYOUT_LEFS="$(2)" LAYOUT_DEF=$(1) LAYOUT_SPEF=$(3) \
    HANDOFF_PROJECT_SDC=$(PROJECT_ROOT)/$(5) HANDOFF_SDC=$(6).unchecked HANDOFF_SLACK=$(HANDOFF_LOGS)/$(notdir $(6:.sdc=.slack)) \
    $(call route_script,flow/common/handoff_sdc.tcl) > $(HANDOFF_LOGS)/$(notdir $(6:.sdc=_write.log)) 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(notdir $(6:.sdc=_write.log)); exit 1; }
LAYOUT_CORNER=SS LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(4)" LAYOUT_LEFS="$(2)" LAYOUT_DEF=$(1) LAYOUT_SPEF=$(3) \
    HANDOFF_SDC=$(6).unchecked HANDOFF_SLACK=$(HANDOFF_LOGS)/$(notdir $(6:.sdc=.slack)) \
    $(call route_script,flow/common/check_sdc.tcl) > $(HANDOFF_LOGS)/$(notdir $(6:.sdc=_check.log)) 2>&1 \
    || { grep -h "slack\|FAIL\|Error" $(HANDOFF_LOGS)/$(notdir $(6:.sdc=_check.log)); exit 1; }
grep -h "slack" $(HANDOFF_LOGS)/$(notdir $(6:.sdc=_check.log))
mv $(6).unchecked $(6)
$(call handoff_origin,$(6),$(5) resolved on $(call handoff_key,$(1)) at SS and read back)
endef

HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc.tcl flow/common/check_sdc.tcl flow/common/load_layout.tcl

$(HANDOFF_TILE)/fsched_tile_%.sdc: constraints/fsched_tile/%.sdc $(HANDOFF_TILE_DEF) $(HANDOFF_TILE)/fsched_tile_SS.spef \
    $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(HANDOFF_TILE_DEF),$(HANDOFF_TILE_LEFS),$(HANDOFF_TILE)/fsched_tile_SS.spef,,$<,$@)

$(HANDOFF_TOP)/fsched_%.sdc: constraints/fsched/%.sdc $(HANDOFF_TOP_DEF) $(HANDOFF_TOP)/fsched_SS.spef \
    $(HANDOFF_TILE)/fsched_tile.lef $(HANDOFF_TILE)/fsched_tile_slow.lib $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP)/fsched_SS.spef,$(HANDOFF_TILE)/fsched_tile_slow.lib $(SRAM_LIB),$<,$@)

# IR MAPS
# The drop on each rail of the power-virus run at SS, 0.63 V, from the sign-off maps, for all cells and for the
# clock-tree cells alone. Each legend names the worst terminal and its share of the level's limit. The summary
# holds the flat sums over both levels and the figures at 1.25 times the virus power.
HANDOFF_SUPPLY := 0.63
HANDOFF_IR_SUMMARY := $(HANDOFF)/ir_summary.txt

$(HANDOFF_IR_SUMMARY): $(HANDOFF_RAILS:%=$(HANDOFF_TILE)/ir/%.voltage.csv) $(HANDOFF_RAILS:%=$(HANDOFF_TOP)/ir/%.voltage.csv) \
    checks/ir_clock.py
	python3 checks/ir_clock.py --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	    --cells-out $(HANDOFF_LOGS) > $@.unchecked || { cat $@.unchecked; exit 1; }
	mv $@.unchecked $@
	$(call handoff_origin,$@,flat IR sums from ir/ of $(HANDOFF_TILE_RUN) and $(HANDOFF_TOP_RUN))

$(HANDOFF_TILE)/ir/%_clock.png: $(HANDOFF_TILE)/ir/%.voltage.csv $(HANDOFF_IR_SUMMARY) flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 2 --limit 0.4 \
	    --instances $(HANDOFF_LOGS)/fsched_tile_clock.txt --png $@ --legend $(@:.png=.txt)
	$(call handoff_origin,$@,drawn from ir/$*.voltage.csv of $(HANDOFF_TILE_RUN))
	$(call handoff_origin,$(@:.png=.txt),legend of ir/$*_clock.png)

$(HANDOFF_TOP)/ir/%_clock.png: $(HANDOFF_TOP)/ir/%.voltage.csv $(HANDOFF_IR_SUMMARY) flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 4 --limit 1.2 \
	    --instances $(HANDOFF_LOGS)/fsched_clock.txt --png $@ --legend $(@:.png=.txt)
	$(call handoff_origin,$@,drawn from ir/$*.voltage.csv of $(HANDOFF_TOP_RUN))
	$(call handoff_origin,$(@:.png=.txt),legend of ir/$*_clock.png)

$(HANDOFF_TILE)/ir/%.png: $(HANDOFF_TILE)/ir/%.voltage.csv flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 1 --limit 1.2 --png $@ --legend $(@:.png=.txt)
	$(call handoff_origin,$@,drawn from ir/$*.voltage.csv of $(HANDOFF_TILE_RUN))
	$(call handoff_origin,$(@:.png=.txt),legend of ir/$*.png)

$(HANDOFF_TOP)/ir/%.png: $(HANDOFF_TOP)/ir/%.voltage.csv flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 2 --limit 1.2 --png $@ --legend $(@:.png=.txt)
	$(call handoff_origin,$@,drawn from ir/$*.voltage.csv of $(HANDOFF_TOP_RUN))
	$(call handoff_origin,$(@:.png=.txt),legend of ir/$*.png)

# READ-BACK OF THE TOP'S VIEWS
# A fresh session for each Liberty view reads the kit's LEFs and the hand-off LEF alone and reports the
# master's pins, obstructions and supplies. The check compares them with the checked DEF, the Liberty
# views and the GDS, and keeps a failed summary under the name .unchecked.
HANDOFF_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(HANDOFF_TOP)/readback.txt: $(HANDOFF_TOP)/fsched.lef $(foreach role,slow typical fast,$(HANDOFF_TOP)/fsched_$(role).lib) \
    $(HANDOFF_TOP_DEF) $(HANDOFF_TOP)/fsched.gds flow/common/readback.tcl flow/common/readback_check.py
	mkdir -p $(HANDOFF_LOGS)
	for role in slow typical fast; do \
	  READBACK_LEFS="$(HANDOFF_TILE_LEFS) $(HANDOFF_TOP)/fsched.lef" READBACK_LIB=$(HANDOFF_TOP)/fsched_$$role.lib \
	      READBACK_MASTER=fsched READBACK_OUT=$(HANDOFF_LOGS)/readback_$$role.txt \
	      $(call route_script,flow/common/readback.tcl) > $(HANDOFF_LOGS)/readback_$$role.log 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/readback_$$role.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/common/readback_check.py $(foreach role,slow typical fast,--readback $(HANDOFF_LOGS)/readback_$(role).txt) \
	    --def $(HANDOFF_TOP_DEF) --gds $(HANDOFF_TOP)/fsched.gds --layer-map $(HANDOFF_LAYER_MAP) \
	    $(HANDOFF_CLOCK_PINS:%=--clock %) --summary $@.unchecked
	mv $@.unchecked $@
	$(call handoff_origin,$@,read-back of fsched.lef and fsched_*.lib against $(call handoff_key,$(HANDOFF_TOP_DEF)) and fsched.gds)

# READ-BACK EXCERPT
# The summary of a recorded hand-off is kept in runs/ with the sign-off runs and the commit it rests on.
HANDOFF_READBACK_RECORD := runs/handoff_readback$(VARIANT:%=_%).txt

$(HANDOFF_READBACK_RECORD): $(HANDOFF_TOP)/readback.txt
	{ echo "Generated by make $@ from fsched/readback.txt of make handoff."; \
	  echo "commit $$(cat $(HANDOFF_LOGS)/commit.txt)"; \
	  grep -h "^run " $(HANDOFF_RECORDS) | cut -d' ' -f1-7; \
	  cat $<; } > $@

# TIMING REPORTS
# The reports of make timing-reports are taken only when every layout, parasitics and constraint file that
# they list in sources.txt is one that a gathered sign-off run checked, or one made from those by the run
# itself or by this hand-off. Flat timing reads the tile's layout under the top's constraints alone.
# $(call handoff_known,LEVEL,MODULE,SIGNOFF) lists the files made from the checked ones.
handoff_known = $(foreach file,$(wildcard $(3)/layout/final.*),--known $(1) layout $(file)) \
    $(foreach corner,$(HANDOFF_CORNERS),--known $(1) parasitics $(HANDOFF)/$(2)/$(2)_$(corner).spef) \
    $(foreach view,v pg.v,--known $(1) netlist $(HANDOFF)/$(2)/$(2).$(view)) \
    $(foreach mode,$(HANDOFF_MODES),--known $(1) sdc $(HANDOFF)/$(2)/$(2)_$(mode).sdc)
HANDOFF_KNOWN = $(call handoff_known,$(TILE_LEVEL),fsched_tile,$(HANDOFF_TILE_SIGNOFF)) \
    $(call handoff_known,$(TOP_LEVEL),fsched,$(HANDOFF_TOP_SIGNOFF))

# $(call handoff_timing,FOLDER,TARGET,REQUIRED)
define handoff_timing
python3 flow/common/handoff.py timing --folder $(1) $(3:%=--require %) $(HANDOFF_RECORDS:%=--record %) \
    $(HANDOFF_KNOWN) --kit $(PLATFORM_DIR)
rm -rf $(2) && mkdir -p $(dir $(2)) && cp -r $(1) $(2)
cd $(2) && find . -type f -printf '%P\n' | while read -r report; do \
  $(call handoff_origin,$(2)/$$report,$(call handoff_key,$(1))/$$report of make timing-reports); \
done
endef

HANDOFF_TILE_NEEDS := $(TILE_LEVEL):layout $(TILE_LEVEL):parasitics $(TILE_LEVEL):sdc
HANDOFF_TOP_NEEDS := $(TOP_LEVEL):layout $(TOP_LEVEL):parasitics $(TOP_LEVEL):sdc
HANDOFF_FLAT_NEEDS := $(TILE_LEVEL):layout $(TILE_LEVEL):parasitics $(HANDOFF_TOP_NEEDS)

handoff-timing:
	@status=0; for folder in $(TILE_LEVEL) $(TOP_LEVEL) flat; do \
	  [ -d $(HANDOFF_TIMING)/$$folder ] || { echo "handoff: $(HANDOFF_TIMING)/$$folder is missing: run make timing-reports first"; status=1; }; \
	done; exit $$status
	$(call handoff_timing,$(HANDOFF_TIMING)/$(TILE_LEVEL),$(HANDOFF_TILE)/timing_reports,$(HANDOFF_TILE_NEEDS))
	$(call handoff_timing,$(HANDOFF_TIMING)/$(TOP_LEVEL),$(HANDOFF_TOP)/timing_reports,$(HANDOFF_TOP_NEEDS))
	$(call handoff_timing,$(HANDOFF_TIMING)/flat,$(HANDOFF)/flat_timing,$(HANDOFF_FLAT_NEEDS))

# MANIFEST
handoff-manifest:
	python3 flow/common/handoff.py manifest --handoff $(HANDOFF) $(HANDOFF_RECORDS:%=--record %) \
	    --origins $(HANDOFF_LOGS)/origins.txt \
	    --commit "$$(cat $(HANDOFF_LOGS)/commit.txt)"

# IR RECORD
# Small copies of the hand-off's IR maps and their figures for runs/, named by level.
HANDOFF_IR_PICTURES := $(foreach level,$(TILE_LEVEL) $(TOP_LEVEL),$(foreach rail,vdd vss,runs/$(level)_ir_$(rail).png runs/$(level)_ir_$(rail)_clock.png))

runs-ir: $(HANDOFF_IR_SUMMARY)
	for pair in fsched_tile:$(TILE_LEVEL) fsched:$(TOP_LEVEL); do for rail in VDD VSS; do \
	  module=$${pair%%:*}; level=$${pair#*:}; lower=$$(echo $$rail | tr A-Z a-z); \
	  cp $(HANDOFF)/$$module/ir/$$rail.png runs/$${level}_ir_$$lower.png && \
	  cp $(HANDOFF)/$$module/ir/$${rail}_clock.png runs/$${level}_ir_$${lower}_clock.png || exit 1; \
	done; done
	{ echo "Generated by make runs-ir from the IR legends and ir_summary.txt of make handoff."; \
	  echo "commit $$(cat $(HANDOFF_LOGS)/commit.txt)"; \
	  grep -h "^run " $(HANDOFF_RECORDS) | cut -d' ' -f1-7; \
	  for level in fsched_tile fsched; do for map in VDD VDD_clock VSS VSS_clock; do \
	    echo "$$level ir/$$map.png"; sed 's/^/  /' $(HANDOFF)/$$level/ir/$$map.txt; \
	  done; done; \
	  grep -v "^g_tile" $(HANDOFF_IR_SUMMARY); } > runs/ir_virus$(VARIANT:%=_%).txt
