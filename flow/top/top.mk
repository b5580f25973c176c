.PHONY: links-top synth-top floorplan-top place-top cts-top route-top gds-top signoff-top bumps-top picture-top early-top clean-top

TOP_BUILD := $(BUILD)/top
TOP_THREADS := 4

# Top runs share the machine, so they take four threads.
links-top synth-top floorplan-top place-top cts-top route-top gds-top signoff-top bumps-top picture-top early-top: TOOL_THREADS = $(TOP_THREADS)

# TOP SOURCES
# Every RTL file is read, and the tile stays a black box with its own views.
TOP_RTL ?= rtl/fsched_pkg.sv $(filter-out rtl/fsched_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FUNC_SDC := constraints/fsched/func.sdc
TOP_SHIFT_SDC := constraints/fsched/shift.sdc
TOP_FLOW_SDC := constraints/fsched/flow.sdc

# TILE AND SRAM VIEWS
TILE_VIEWS ?= $(BUILD)/tile/abstract
TILE_LEF ?= $(TILE_VIEWS)/fsched_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/fsched_tile_slow.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/fsched_tile_typical.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/fsched_tile_fast.lib
# The tile's hand-off GDS once the tile flow writes one, else its routed layout.
TILE_GDS ?= $(firstword $(wildcard $(BUILD)/tile/final/fsched_tile.gds) \
    $(BUILD)/tile/orfs/results/asap7/fsched_tile/base/6_final.gds)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# TOP SYNTHESIS
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/fsched.v

$(TOP_NETLIST): $(TOP_RTL) $(TOP_FUNC_SDC) tools/top_synth.tcl $(TILE_LEF) $(TILE_LIB_SLOW)
	mkdir -p $(TOP_SYNTH)
	SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/top_synth.tcl $(TOP_SYNTH) $(TOP_FUNC_SDC) "$(VT_LIST)" \
	    "$(TILE_LEF) $(SRAM_LEF)" "$(TILE_LIB_SLOW) $(SRAM_LIB)" $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1
	grep -A3 "^cells" $(TOP_SYNTH)/synth.log

synth-top: $(TOP_NETLIST)

# TOP FLOORPLAN PLAN
TOP_PLAN := $(TOP_BUILD)/floorplan

$(TOP_PLAN)/floorplan.json $(TOP_PLAN)/floorplan.mk $(TOP_PLAN)/macros.tcl $(TOP_PLAN)/pins.tcl $(TOP_PLAN)/areas.tcl &: flow/top/floorplan.py $(TILE_LEF)
	python3 flow/top/floorplan.py --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF) --out $(TOP_PLAN)

floorplan-top: $(TOP_PLAN)/floorplan.json

# TOP LAYOUT
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/fsched/base
TOP_REPORTS := $(TOP_ORFS)/reports/asap7/fsched/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
    TOP_BUILD=$(TOP_BUILD) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
    TILE_GDS=$(TILE_GDS) \
    DONT_USE_CELLS="$(DONT_USE)" $(ROUTER_FLOW_VARS) NUM_CORES=$(TOP_THREADS)

# A stage is redone when a script that it runs has changed.
TOP_STAGE_HOOKS := \
    2_1_floorplan:flow/top/config.mk,flow/top/scan_swap.tcl,$(TOP_PLAN)/floorplan.mk \
    2_2_floorplan_macro:$(TOP_PLAN)/macros.tcl \
    2_4_floorplan_pdn:flow/top/pdn.tcl,flow/top/pdn_release.tcl \
    3_1_place_gp_skip_io:flow/top/scan_stitch.tcl \
    3_2_place_iop:$(TOP_PLAN)/pins.tcl \
    3_3_place_gp:flow/top/strip_registers.tcl,flow/top/strip_ports.tcl,flow/top/wire_rc.tcl,$(TOP_PLAN)/areas.tcl \
    3_5_place_dp:flow/top/report_place.tcl \
    4_1_cts:flow/top/pre_cts.tcl,flow/top/post_cts.tcl,flow/top/report_clock.tcl \
    5_1_grt:flow/top/post_grt.tcl \
    5_2_route:flow/top/post_route.tcl \
    6_1_fill:flow/top/post_final.tcl

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/hooks.stamp: $(subst $(comma), ,$(foreach stage,$(TOP_STAGE_HOOKS),$(word 2,$(subst :, ,$(stage)))))
	mkdir -p $(TOP_RESULTS)
	for stage in $(TOP_STAGE_HOOKS); do \
	  for hook in $$(echo $${stage#*:} | tr , ' '); do \
	    if [ $$hook -nt $@ ]; then rm -f $(TOP_RESULTS)/$${stage%%:*}.odb; fi; \
	  done; \
	done
	touch $@

# The repairs read the tile's fast view too, which the netlist does not depend on.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_PLAN)/floorplan.json $(TOP_RESULTS)/hooks.stamp $(TILE_LIB_FAST)
	$(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place

TOP_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place

$(filter-out %/3_place.odb,$(TOP_STAGES:%=$(TOP_RESULTS)/%.odb)): $(TOP_RESULTS)/3_place.odb ;

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$@ $(call route_script,flow/common/export.tcl)

$(TOP_RESULTS)/3_place.v: $(TOP_RESULTS)/3_place.odb
	EXPORT_ODB=$< EXPORT_DEF=$(TOP_RESULTS)/3_place.def EXPORT_NETLIST=$@ $(call route_script,flow/common/export.tcl)

place-top: $(TOP_STAGES:%=$(TOP_RESULTS)/%.def) $(TOP_RESULTS)/3_place.v bumps-check-top picture-top
	head -8 $(TOP_REPORTS)/3_place_timing.rpt
	cat $(TOP_REPORTS)/3_place_areas.rpt

# TOP CLOCK TREE, ROUTING AND GDS
# Each stage restarts from the first whose input or hooks changed.
TOP_FLOW_INPUTS := -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/hooks.stamp
	$(TOP_FLOW) $(TOP_FLOW_INPUTS) cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/hooks.stamp
	$(TOP_FLOW) $(TOP_FLOW_INPUTS) route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/hooks.stamp
	$(TOP_FLOW) $(TOP_FLOW_INPUTS) finish

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds ;

cts-top: $(TOP_RESULTS)/4_cts.def
	head -16 $(TOP_REPORTS)/4_cts_clock.rpt

route-top: $(TOP_RESULTS)/5_route.def
	head -16 $(TOP_REPORTS)/5_1_grt_clock.rpt

gds-top: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/top_routed.png
	head -16 $(TOP_REPORTS)/6_final_clock.rpt

# SIGN-OFF
signoff-top: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def
	signoff run signoff/$(TOP_LEVEL).toml -j $(TOP_THREADS) --out $(BUILD)/signoff/$(TOP_LEVEL) -D tile_gds=$(TILE_GDS) \
	    -D tile_lef=$(TILE_LEF) -D tile_lib_slow=$(TILE_LIB_SLOW) \
	    -D tile_lib_typical=$(TILE_LIB_TYPICAL) -D tile_lib_fast=$(TILE_LIB_FAST) \
	    -D tile_report=$(BUILD)/signoff/$(TILE_LEVEL)/report.json $(SIGNOFF_ARGS)

# BUMPS
# signoff/LEVEL_bumps.toml is generated from the floorplan and committed;
# place-top fails while it differs from the layout.
TOP_BUMPS := $(TOP_BUILD)/bumps
TOP_BUMPS_TOML := signoff/$(TOP_LEVEL)_bumps.toml

$(TOP_BUMPS)/bumps.toml: $(TOP_RESULTS)/2_floorplan.def flow/top/bumps.py
	mkdir -p $(TOP_BUMPS)
	python3 flow/top/bumps.py $< --toml $@ --vsrc-dir $(TOP_BUMPS)

bumps-top: $(TOP_BUMPS)/bumps.toml
	cp $< $(TOP_BUMPS_TOML)

.PHONY: bumps-check-top
bumps-check-top: $(TOP_BUMPS)/bumps.toml
	@cmp -s $< $(TOP_BUMPS_TOML) || \
	  { echo "$(TOP_BUMPS_TOML) differs from the floorplan: run make bumps-top and commit it"; exit 1; }

# PICTURE
picture-top: $(TOP_BUILD)/top_placed.png

$(TOP_BUILD)/top_placed.png: $(TOP_RESULTS)/3_place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl

$(TOP_BUILD)/top_routed.png: $(TOP_RESULTS)/6_final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS="M6 M7" \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl

# The picture in runs/ is the routed top drawn smaller, to stay near 200 KB.
runs/top_routed.png: $(TOP_RESULTS)/6_final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 PICTURE_LAYERS="M6 M7" \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl

# STRIP-TO-TILE LINKS
# The worst path into and out of each tile's pin groups at SS, with the placement's wire estimates, on a
# saved stage of the top (make links-top LINKS_STAGE=4_cts).
LINKS_STAGE ?= 3_place
TOP_LINKS := $(TOP_BUILD)/links

links-top: $(TOP_LINKS)/$(LINKS_STAGE).txt
	cat $<

$(TOP_LINKS)/%.txt: $(TOP_RESULTS)/%.odb flow/top/report_links.tcl flow/top/wire_rc.tcl
	mkdir -p $(@D)
	LINKS_LIBS="$(TILE_LIB_SLOW) $(SRAM_LIB)" LINKS_ODB=$< LINKS_SDC=$(TOP_RESULTS)/$*.sdc \
	    LINKS_WIRE_RC=flow/top/wire_rc.tcl LINKS_REPORT=$@ $(call route_script,flow/top/report_links.tcl) \
	    > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# EARLY SIGN-OFF
# The placed layout, with the tile's views named on the command line.
early-top: $(TOP_RESULTS)/3_place.def
	signoff run signoff/$(TOP_LEVEL).toml --early $< --out $(TOP_BUILD)/early \
	    -D tile_lef=$(TILE_LEF) -D tile_lib_slow=$(TILE_LIB_SLOW) \
	    -D tile_lib_typical=$(TILE_LIB_TYPICAL) -D tile_lib_fast=$(TILE_LIB_FAST) -j $(TOP_THREADS)

clean-top:
	rm -rf $(TOP_BUILD)
