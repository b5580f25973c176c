.PHONY: handoff handoff-gather handoff-views

# HAND-OFF SOURCES
# The hand-off gathers what the layout and sign-off runs left and rebuilds none of it. Each source can point
# at a copy, such as one kept while a new sign-off run empties its folder.
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_ABSTRACT)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/fsched_tile
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/fsched
HANDOFF_THREADS := 4

HANDOFF_TILE := $(HANDOFF)/fsched_tile
HANDOFF_TOP := $(HANDOFF)/fsched
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
HANDOFF_RAILS := VDD VSS

HANDOFF_INPUTS := $(foreach view,gds odb v spef,$(HANDOFF_TILE_RESULTS)/6_final.$(view) $(HANDOFF_TOP_RESULTS)/6_final.$(view)) \
    $(HANDOFF_TILE_VIEWS)/fsched_tile.lef $(foreach role,slow typical fast,$(HANDOFF_TILE_VIEWS)/fsched_tile_$(role).lib) \
    $(foreach signoff,$(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
      $(HANDOFF_RAILS:%=$(signoff)/ir/%.voltage.csv) \
      $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(foreach check,setup hold,$(signoff)/timing/$(mode)/$(corner)/$(check).rpt))))

handoff:
	$(MAKE) --no-print-directory handoff-gather
	$(MAKE) --no-print-directory handoff-views
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	  printf '%s %12s %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; \
	done > MANIFEST.txt
	@echo "$$(wc -l < $(HANDOFF)/MANIFEST.txt) files listed in $(HANDOFF)/MANIFEST.txt"

# GATHERED VIEWS
# A file is copied only when its content changed, so that the views built from it are redone only then.
handoff_copy = cmp -s $(1) $(2) || { mkdir -p $(dir $(2)) && cp $(1) $(2); }

# $(call handoff_signoff,LEVEL,SIGNOFF) takes the IR tables and every timing report of one sign-off run.
define handoff_signoff
for rail in $(HANDOFF_RAILS); do $(call handoff_copy,$(2)/ir/$$rail.voltage.csv,$(HANDOFF)/$(1)/ir/$$rail.voltage.csv); done
rm -rf $(HANDOFF)/$(1)/timing
cd $(2) && cp --parents timing/*/*/*.rpt $(abspath $(HANDOFF))/$(1)/
endef

handoff-gather:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.gds,$(HANDOFF_TILE)/fsched_tile.gds)
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.v,$(HANDOFF_TILE)/fsched_tile.v)
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.spef,$(HANDOFF_TILE)/fsched_tile.spef)
	$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fsched_tile.lef,$(HANDOFF_TILE)/fsched_tile.lef)
	for role in slow typical fast; do \
	  $(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fsched_tile_$$role.lib,$(HANDOFF_TILE)/fsched_tile_$$role.lib); \
	done
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,$(HANDOFF_TOP)/fsched.gds)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v,$(HANDOFF_TOP)/fsched.v)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.spef,$(HANDOFF_TOP)/fsched.spef)
	$(call handoff_signoff,fsched_tile,$(HANDOFF_TILE_SIGNOFF))
	$(call handoff_signoff,fsched,$(HANDOFF_TOP_SIGNOFF))

# BUILT VIEWS
HANDOFF_VIEWS := $(HANDOFF_TOP)/fsched.lef $(foreach role,slow typical fast,$(HANDOFF_TOP)/fsched_$(role).lib) \
    $(HANDOFF_MODES:%=$(HANDOFF_TILE)/fsched_tile_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_TOP)/fsched_%.sdc) \
    $(foreach level,$(HANDOFF_TILE) $(HANDOFF_TOP),$(HANDOFF_RAILS:%=$(level)/ir/%.png))

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_VIEWS): TOOL_THREADS = $(HANDOFF_THREADS)

# TOP ABSTRACT
# One corner a session, as for the tile, so that each view keeps its own clock-to-output.
HANDOFF_TOP_LAYOUT := $(HANDOFF_TOP)/fsched.gds $(HANDOFF_TOP)/fsched.spef
HANDOFF_ABSTRACT_INPUTS := $(HANDOFF_TOP_LAYOUT) flow/top/abstract.tcl flow/common/load_layout.tcl $(TOP_FUNC_SDC)
handoff_abstract = LAYOUT_CORNER=$(1) LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(HANDOFF_TILE)/fsched_tile_$(2).lib $(SRAM_LIB)" \
    LAYOUT_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(HANDOFF_TOP)/fsched.spef \
    ABSTRACT_SDC=$(PROJECT_ROOT)/$(TOP_FUNC_SDC) ABSTRACT_ROLE=$(2) ABSTRACT_LIB=$(HANDOFF_TOP)/fsched_$(2).lib

$(HANDOFF_TOP)/fsched.lef: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TILE)/fsched_tile_slow.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,SS,slow) ABSTRACT_LEF=$@ $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_slow.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_slow.log; exit 1; }

$(HANDOFF_TOP)/fsched_slow.lib: $(HANDOFF_TOP)/fsched.lef ;

$(HANDOFF_TOP)/fsched_typical.lib: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TILE)/fsched_tile_typical.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,TT,typical) $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_typical.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_typical.log; exit 1; }

$(HANDOFF_TOP)/fsched_fast.lib: $(HANDOFF_ABSTRACT_INPUTS) $(HANDOFF_TILE)/fsched_tile_fast.lib
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_abstract,FF,fast) $(call route_script,flow/top/abstract.tcl) > $(HANDOFF_LOGS)/fsched_fast.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/fsched_fast.log; exit 1; }

# RESOLVED CONSTRAINTS
# The project's constraints take the port registers' mean clock arrival from a procedure of the sign-off
# command. Each mode is read once on the routed layout at SS and written out with that register named, then
# read back in a fresh session without the procedure. There the worst setup and hold slack, and both at every
# endpoint, must match within 1 ps, so that a constraint lost off the worst path is caught too. A file that
# fails keeps the name .unchecked.
# $(call handoff_sdc,ODB,SPEF,LIBRARIES,PROJECT_SDC,TARGET)
define handoff_sdc
mkdir -p $(HANDOFF_LOGS)
LAYOUT_CORNER=SS LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(3)" LAYOUT_ODB=$(1) LAYOUT_SPEF=$(2) \
    HANDOFF_PROJECT_SDC=$(PROJECT_ROOT)/$(4) HANDOFF_SDC=$(5).unchecked HANDOFF_SLACK=$(HANDOFF_LOGS)/$(notdir $(5:.sdc=.slack)) \
    $(call route_script,flow/common/handoff_sdc.tcl) > $(HANDOFF_LOGS)/$(notdir $(5:.sdc=_write.log)) 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(notdir $(5:.sdc=_write.log)); exit 1; }
LAYOUT_CORNER=SS LAYOUT_VT_LIST="$(VT_LIST)" LAYOUT_LIBS="$(3)" LAYOUT_ODB=$(1) LAYOUT_SPEF=$(2) \
    HANDOFF_SDC=$(5).unchecked HANDOFF_SLACK=$(HANDOFF_LOGS)/$(notdir $(5:.sdc=.slack)) \
    $(call route_script,flow/common/check_sdc.tcl) > $(HANDOFF_LOGS)/$(notdir $(5:.sdc=_check.log)) 2>&1 \
    || { grep -h "slack\|FAIL\|Error" $(HANDOFF_LOGS)/$(notdir $(5:.sdc=_check.log)); exit 1; }
grep -h "slack" $(HANDOFF_LOGS)/$(notdir $(5:.sdc=_check.log))
mv $(5).unchecked $(5)
endef

HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc.tcl flow/common/check_sdc.tcl flow/common/load_layout.tcl

$(HANDOFF_TILE)/fsched_tile_%.sdc: constraints/fsched_tile/%.sdc $(HANDOFF_TILE)/fsched_tile.gds $(HANDOFF_TILE)/fsched_tile.spef \
    $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE)/fsched_tile.spef,,$<,$@)

$(HANDOFF_TOP)/fsched_%.sdc: constraints/fsched/%.sdc $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TILE)/fsched_tile_slow.lib \
    $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP)/fsched.spef,$(HANDOFF_TILE)/fsched_tile_slow.lib $(SRAM_LIB),$<,$@)

# IR MAPS
# The drop on each rail of the power-virus run at SS, 0.63 V, from the sign-off maps.
HANDOFF_SUPPLY := 0.63

$(HANDOFF_TILE)/ir/%.png: $(HANDOFF_TILE)/ir/%.voltage.csv flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 1 --png $@ --legend $(@:.png=.txt)

$(HANDOFF_TOP)/ir/%.png: $(HANDOFF_TOP)/ir/%.voltage.csv flow/common/ir_map.py
	python3 flow/common/ir_map.py $< --rail $* --supply $(HANDOFF_SUPPLY) --grid 2 --png $@ --legend $(@:.png=.txt)
