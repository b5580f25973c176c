# CONTINUOUS INTEGRATION
# The landing checks: locked limits, design and bench with coverage (from RTL freeze on) and mutants, the
# project's own bench runs with their idle clock-gate check, its own runs again in the four-state simulator,
# the reference model and the tile vectors, the tile flow through placement with its checks and equivalence,
# and the early sign-off of both levels, for the two-class design and again for the three-class derivative.
# The top is placed against views of the placed tile, so CI routes nothing.
CI_BUILD := $(BUILD)/ci
CI_TILE_VIEWS := $(CI_BUILD)/tile_views
CI_VIEW_VARS = ABSTRACT_ODB=$(TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(PROJECT_ROOT)/$(TILE_FUNC_SDC) \
    ABSTRACT_VT_LIST="$(VT_LIST)" ABSTRACT_EDGE=$(TILE_ABSTRACT_EDGE)

.PHONY: ci ci-signoff ci-model ci-views ci-top ci-c3 check-floorplan-top

ci: ci-signoff ci-model ci-tile ci-top ci-c3

# The derivative's coverage and mutants run in its make signoff.
CI_SIGNOFF_CHECKS := $(if $(VARIANT),lock$(comma)design$(comma)bench,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

ci-signoff:
	signoff run signoff/$(TOP_LEVEL).toml --only $(CI_SIGNOFF_CHECKS) -j 8 --out $(CI_BUILD)/signoff_$(TOP_LEVEL)
	signoff run signoff/$(TILE_LEVEL).toml --only lock,design --out $(CI_BUILD)/signoff_$(TILE_LEVEL)

ci-model: model-test tile-vectors bench bench-4state-own

ci-views: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(CI_TILE_VIEWS)
	$(CI_VIEW_VARS) ABSTRACT_CORNER=SS ABSTRACT_ROLE=slow ABSTRACT_LIB=$(CI_TILE_VIEWS)/fsched_tile_slow.lib \
	    ABSTRACT_LEF=$(CI_TILE_VIEWS)/fsched_tile_raw.lef ABSTRACT_CUTS=$(CI_TILE_VIEWS)/fsched_tile_cuts.txt \
	    $(call route_script,flow/tile/abstract.tcl)
	python3 flow/tile/abstract_pins.py $(CI_TILE_VIEWS)/fsched_tile_raw.lef --margin $(TILE_ABSTRACT_EDGE) \
	    --cuts $(CI_TILE_VIEWS)/fsched_tile_cuts.txt --out $(CI_TILE_VIEWS)/fsched_tile.lef
	$(CI_VIEW_VARS) ABSTRACT_CORNER=TT ABSTRACT_ROLE=typical ABSTRACT_LIB=$(CI_TILE_VIEWS)/fsched_tile_typical.lib \
	    $(call route_script,flow/tile/abstract.tcl)
	$(CI_VIEW_VARS) ABSTRACT_CORNER=FF ABSTRACT_ROLE=fast ABSTRACT_LIB=$(CI_TILE_VIEWS)/fsched_tile_fast.lib \
	    $(call route_script,flow/tile/abstract.tcl)

# THREE-CLASS DERIVATIVE
ci-c3:
	$(MAKE) ci-signoff VARIANT=c3
	$(MAKE) ci-model VARIANT=c3
	$(MAKE) ci-tile VARIANT=c3
	$(MAKE) ci-top VARIANT=c3

ci-top: ci-views
	$(MAKE) place-top TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) check-floorplan-top TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) early-top TILE_VIEWS=$(CI_TILE_VIEWS)

check-floorplan-top: $(TOP_RESULTS)/3_place.def
	python3 flow/check_floorplan_top.py --def $< --lef $(TILE_LEF) --lef $(SRAM_LEF) --config flow/top/config.mk
