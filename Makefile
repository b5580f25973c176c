PROJECT_ROOT := $(CURDIR)
comma := ,
empty :=
space := $(empty) $(empty)

# DESIGN VARIANT
# VARIANT=c3 builds the three-class derivative beside the two-class design: the same RTL with
# FSCHED_NUM_CLASSES defined, its own design descriptions, sign-off levels and build root. Every target
# has a twin with the suffix -c3 that runs it so.
VARIANT ?=
ifeq ($(VARIANT),)
RTL_DEFINES :=
else ifeq ($(VARIANT),c3)
RTL_DEFINES := FSCHED_NUM_CLASSES=3
# Routed cell area over the synthesized area with scan twins, 9,541.2 over 8,349.9 + 546.9 um2 in run
# c3_tile_route_1; the two-class tile keeps the floorplan script's own figure.
TILE_GROWTH := 1.0724
else
$(error VARIANT is empty or c3, not $(VARIANT))
endif
TILE_LEVEL := fsched$(VARIANT:%=_%)_tile
TOP_LEVEL := fsched$(VARIANT:%=_%)
TILE_DESIGN := designs/$(TILE_LEVEL).json
TOP_DESIGN := $(if $(VARIANT),designs/$(TOP_LEVEL).json,design.json)
BUILD := $(PROJECT_ROOT)/build$(VARIANT:%=/%)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_LIST := LVT RVT SLVT
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells that the kit's flow bars to ease congestion, and flops without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

include tools/tools.mk
-include flow/top/top.mk
-include tb/bench.mk
-include tools/sim.mk
-include model/model.mk
-include checks/checks.mk

.PHONY: synth-tile place-tile route-tile early-tile check-floorplan-tile equivalence-tile picture-tile abstract-tile \
    signoff-tile ci-tile clean-tile

# TILE SOURCES
TILE_SOURCES := rtl/fsched_pkg.sv rtl/fsched_clock_gate.sv rtl/fsched_credit_filter.sv rtl/fsched_deficit.sv \
    rtl/fsched_pick.sv rtl/fsched_in_sched.sv rtl/fsched_out_sched.sv rtl/fsched_link_register.sv \
    rtl/fsched_weight_bank.sv rtl/fsched_weight_loader.sv rtl/fsched_tile.sv
TILE_FUNC_SDC := constraints/fsched_tile/func.sdc
TILE_FLOW_SDC := constraints/fsched_tile/flow.sdc
TILE_UTILIZATION := 0.56

# TILE SYNTHESIS
TILE_BUILD := $(BUILD)/tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/fsched_tile.v

$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_FUNC_SDC) tools/synth.tcl
	mkdir -p $(TILE_SYNTH)
	$(call synthesize,fsched_tile,$(TILE_SYNTH),$(TILE_FUNC_SDC),$(VT_LIST),$(TILE_SOURCES))

synth-tile: $(TILE_NETLIST)

# TILE FLOORPLAN PLAN
TILE_PLAN := $(TILE_BUILD)/floorplan

$(TILE_PLAN)/plan.json: $(TILE_NETLIST) flow/tile/floorplan.py
	python3 flow/tile/floorplan.py --netlist $(TILE_NETLIST) $(CELL_LEFS:%=--lef %) $(TILE_GROWTH:%=--growth %) \
	    --out $(TILE_PLAN)

$(TILE_PLAN)/floorplan.tcl $(TILE_PLAN)/floorplan.mk $(TILE_PLAN)/pins.tcl: $(TILE_PLAN)/plan.json ;

# TILE LAYOUT
# The flow's own make runs each stage. The hooks of each stage are listed here, so that a change to one
# removes that stage's database and the flow restarts from it.
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/fsched_tile/base
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk WORK_HOME=$(TILE_ORFS) \
    PROJECT_ROOT=$(PROJECT_ROOT) TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) \
    DONT_USE_CELLS="$(DONT_USE)" $(ROUTER_FLOW_VARS)
TILE_STAGE_HOOKS := \
    1_synth:flow/tile/config.mk,flow/tile/stage_setup.tcl \
    2_1_floorplan:flow/tile/pre_floorplan.tcl,flow/tile/post_floorplan.tcl,flow/tile/scan_swap.tcl,$(TILE_PLAN)/floorplan.tcl,$(TILE_PLAN)/floorplan.mk,$(TILE_PLAN)/pins.tcl \
    3_1_place_gp_skip_io:flow/tile/scan_stitch.tcl \
    3_4_place_resized:flow/tile/scan_enable_tree.tcl \
    3_5_place_dp:flow/tile/check_place.tcl \
    4_1_cts:flow/tile/post_cts.tcl,flow/tile/report_corners.tcl \
    5_1_grt:flow/tile/post_grt.tcl \
    6_1_fill:flow/tile/post_final.tcl

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_FUNC_SDC) $(TILE_FLOW_SDC)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $@
	cp $(TILE_FLOW_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	rm -f $(TILE_RESULTS)/1_synth.odb

$(TILE_RESULTS)/hooks.stamp: $(subst $(comma), ,$(foreach stage,$(TILE_STAGE_HOOKS),$(word 2,$(subst :, ,$(stage)))))
	for stage in $(TILE_STAGE_HOOKS); do \
	  for hook in $$(echo $${stage#*:} | tr , ' '); do \
	    if [ $$hook -nt $@ ]; then rm -f $(TILE_RESULTS)/$${stage%%:*}.odb; fi; \
	  done; \
	done
	touch $@

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_PLAN)/plan.json $(TILE_RESULTS)/hooks.stamp \
    flow/tile/tapcell.tcl flow/tile/pdn.tcl
	$(TILE_FLOW) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc place

TILE_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place

$(filter-out %/3_place.odb,$(TILE_STAGES:%=$(TILE_RESULTS)/%.odb)): | $(TILE_RESULTS)/3_place.odb ;

$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$@ $(call route_script,flow/common/export.tcl)

$(TILE_RESULTS)/3_place.v: $(TILE_RESULTS)/3_place.odb
	EXPORT_ODB=$< EXPORT_NETLIST=$@ $(call route_script,flow/common/export.tcl)

place-tile: $(TILE_STAGES:%=$(TILE_RESULTS)/%.def) $(TILE_RESULTS)/3_place.v
	cat $(TILE_ORFS)/reports/asap7/fsched_tile/base/3_place_timing.rpt | head -8

# TILE ROUTING
# Clock tree, routing, fill, the final report and the GDS merge, restarting from the first stage whose
# input or hooks changed.
TILE_ROUTE_STAGES := 4_cts 5_1_grt 5_route 6_final

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/hooks.stamp
	$(TILE_FLOW) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc finish

$(TILE_ROUTE_STAGES:%=$(TILE_RESULTS)/%.odb) $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v: | $(TILE_RESULTS)/6_final.gds ;

route-tile: $(filter-out %/6_final.def,$(TILE_ROUTE_STAGES:%=$(TILE_RESULTS)/%.def)) $(TILE_RESULTS)/6_final.gds
	cat $(TILE_ORFS)/reports/asap7/fsched_tile/base/6_final_corners.rpt | head -4

picture-tile: $(TILE_BUILD)/tile_placed.png $(TILE_BUILD)/tile_routed.png

$(TILE_BUILD)/tile_placed.png: $(TILE_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    timeout 300 openroad -no_init -no_splash -exit flow/common/picture.tcl

$(TILE_BUILD)/tile_routed.png: $(TILE_RESULTS)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTES=1 PICTURE_WIDTH=320 PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    timeout 300 openroad -no_init -no_splash -exit flow/common/picture.tcl

# TILE ABSTRACT
# Views of the routed tile for the top: its LEF, and one timing model for each corner, each written in a
# session of its own so that no corner's clock-to-output leaks into another.
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_ABSTRACT_EDGE := 0.5
TILE_ABSTRACT_INPUTS := $(TILE_RESULTS)/6_final.gds flow/tile/abstract.tcl $(TILE_FUNC_SDC)
TILE_ABSTRACT_VARS = ABSTRACT_ODB=$(TILE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TILE_RESULTS)/6_final.spef \
    ABSTRACT_SDC=$(PROJECT_ROOT)/$(TILE_FUNC_SDC) ABSTRACT_VT_LIST="$(VT_LIST)" ABSTRACT_EDGE=$(TILE_ABSTRACT_EDGE)

abstract-tile: $(TILE_ABSTRACT)/fsched_tile.lef $(TILE_ABSTRACT)/fsched_tile_typical.lib $(TILE_ABSTRACT)/fsched_tile_fast.lib

# The tile's own wires in the open band at its edge are moved from the obstructions into their pins, so that
# a top wire landing on a pin meets metal of its own net within its end-of-line keep-out.
$(TILE_ABSTRACT)/fsched_tile.lef: $(TILE_ABSTRACT_INPUTS) flow/tile/abstract_pins.py
	mkdir -p $(TILE_ABSTRACT)
	$(TILE_ABSTRACT_VARS) ABSTRACT_CORNER=SS ABSTRACT_ROLE=slow ABSTRACT_LIB=$(TILE_ABSTRACT)/fsched_tile_slow.lib \
	    ABSTRACT_LEF=$(TILE_ABSTRACT)/fsched_tile_raw.lef ABSTRACT_CUTS=$(TILE_ABSTRACT)/fsched_tile_cuts.txt $(call route_script,flow/tile/abstract.tcl)
	python3 flow/tile/abstract_pins.py $(TILE_ABSTRACT)/fsched_tile_raw.lef --margin $(TILE_ABSTRACT_EDGE) \
	    --cuts $(TILE_ABSTRACT)/fsched_tile_cuts.txt --out $@

$(TILE_ABSTRACT)/fsched_tile_slow.lib: $(TILE_ABSTRACT)/fsched_tile.lef ;

$(TILE_ABSTRACT)/fsched_tile_typical.lib: $(TILE_ABSTRACT_INPUTS)
	mkdir -p $(TILE_ABSTRACT)
	$(TILE_ABSTRACT_VARS) ABSTRACT_CORNER=TT ABSTRACT_ROLE=typical ABSTRACT_LIB=$@ $(call route_script,flow/tile/abstract.tcl)

$(TILE_ABSTRACT)/fsched_tile_fast.lib: $(TILE_ABSTRACT_INPUTS)
	mkdir -p $(TILE_ABSTRACT)
	$(TILE_ABSTRACT_VARS) ABSTRACT_CORNER=FF ABSTRACT_ROLE=fast ABSTRACT_LIB=$@ $(call route_script,flow/tile/abstract.tcl)

# TILE CHECKS
TILE_LIBRARIES := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
TILE_EARLY := $(TILE_BUILD)/early
TILE_EQUIVALENCE := $(realpath $(BUILD))/tile/equivalence

check-floorplan-tile: $(TILE_RESULTS)/3_place.def $(TILE_PLAN)/plan.json
	python3 flow/check_floorplan.py --def $< $(CELL_LEFS:%=--lef %) --config flow/tile/config.mk \
	    --package rtl/fsched_pkg.sv $(RTL_DEFINES:%=--define %) --utilization $(TILE_UTILIZATION) --plan $(TILE_PLAN)/plan.json

early-tile: $(TILE_RESULTS)/3_place.def
	signoff run signoff/$(TILE_LEVEL).toml --early $< --out $(TILE_EARLY)

equivalence-tile: $(TILE_RESULTS)/3_place.v
	$(call check_equivalence,fsched_tile,$(TILE_EQUIVALENCE),$(TILE_SOURCES),$<,$(TILE_SYNTH)/stages,$(TILE_LIBRARIES))

# TILE SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-tile: $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def
	signoff run signoff/$(TILE_LEVEL).toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(TILE_LEVEL) $(SIGNOFF_ARGS)

ci-tile:
	$(MAKE) synth-tile
	$(MAKE) place-tile
	$(MAKE) check-floorplan-tile
	$(MAKE) early-tile
	$(MAKE) equivalence-tile

clean-tile:
	rm -rf $(TILE_BUILD)


# FULL SIGN-OFF
# Every level from the RTL to GDS, the tile first since the top reads its views, then the hand-off views
# and the project's own checks. Every step runs even when an earlier one fails, and the target fails if
# any did. It runs outside CI and takes about an hour and a half on this machine.
SIGNOFF_STEPS := signoff-tile abstract-tile signoff-top timing-reports handoff checks

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed: $(SIGNOFF_STEPS)"

# DERIVATIVE TARGETS
%-c3:
	$(MAKE) --no-print-directory $* VARIANT=c3

-include flow/handoff.mk
-include flow/timing.mk

# The CI targets use the tile's paths, so they are read last.
-include ci.mk
