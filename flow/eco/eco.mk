# LATE CHANGE BY ECO
# The patch in eco/ changes top-level RTL and the bench. It is applied to a copy of rtl/ and tb/ in the build
# folder, so that rtl/ and tb/ keep building and testing the released top.
ECO_PATCH := eco/error_sources.patch
ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_LEVEL := $(TOP_LEVEL)_eco
ECO_STAMP := $(ECO_SOURCES)/patched.stamp

.PHONY: eco-sources bench-eco bench-4state-eco

$(ECO_STAMP): $(ECO_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch --quiet --no-backup-if-mismatch --forward -p1 -d $(ECO_SOURCES) < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_STAMP)

# BENCH OF THE PATCHED DESIGN
# The project's bench targets, on the patched sources and in a build folder of their own. The patched bench
# adds a run of its own, error_tiles.
ECO_BENCH_VARS = BENCH_BUILD=$(ECO_BUILD)/bench \
    BENCH_RTL="$(ECO_SOURCES)/rtl/fsched_pkg.sv $(filter-out %/fsched_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))" \
    BENCH_SOURCES="$(BENCH_SOURCES:tb/%=$(ECO_SOURCES)/tb/%)" BENCH_PROBES=$(ECO_SOURCES)/tb/fsched_gate_probe.sv \
    BENCH_OWN_TESTS="$(BENCH_OWN_TESTS) error_tiles"

bench-eco: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS)

bench-4state-eco: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench-4state bench-4state-own $(ECO_BENCH_VARS)

# PATCHED SYNTHESIS AND ITS CONES
# The patched top is synthesized as the released one is. The cones report compares every register input
# of the two netlists and lists what the ECO copies; its counts are stated before the ECO runs.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/fsched.v
ECO_CONES := $(ECO_BUILD)/cones
ECO_TOP_RTL = $(TOP_RTL:rtl/%=$(ECO_SOURCES)/rtl/%)
ECO_LIBRARIES := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))

.PHONY: synth-eco cones-eco eco-top signoff-eco

$(ECO_NETLIST): $(ECO_STAMP) $(TOP_FUNC_SDC) tools/top_synth.tcl $(TILE_LEF) $(TILE_LIB_SLOW)
	mkdir -p $(ECO_SYNTH)
	SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/top_synth.tcl $(ECO_SYNTH) $(TOP_FUNC_SDC) "$(VT_LIST)" \
	    "$(TILE_LEF) $(SRAM_LEF)" "$(TILE_LIB_SLOW) $(SRAM_LIB)" $(ECO_TOP_RTL) > $(ECO_SYNTH)/synth.log 2>&1
	grep -A3 "^cells" $(ECO_SYNTH)/synth.log

synth-eco: $(ECO_NETLIST)

$(ECO_CONES)/cones.tcl: $(TOP_NETLIST) $(ECO_NETLIST) flow/eco/cones.py
	python3 flow/eco/cones.py --released $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	    --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --liberty $(ECO_LIBRARIES) --out $(ECO_CONES)

cones-eco: $(ECO_CONES)/cones.tcl

# ECO ON THE ROUTED TOP
# A variant of the top's flow: the released top's routed database is copied in, flow/eco/eco_top.tcl makes
# the change in one session with the flow's variables, and the flow's own final report and GDS merge
# finish it. New registers take at most ECO_LEAF_SINKS sinks a clock leaf in all, and ECO_ENABLE_SINKS new
# sinks a shift enable net; chains stay within 450 registers, and new cells are repaired to a hold margin of
# 30 ps.
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_ORFS)/results/asap7/fsched/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SETTINGS := ECO_LEAF_SINKS=32 ECO_ENABLE_SINKS=8 ECO_CHAIN_LIMIT=450 ECO_HOLD_MARGIN=30

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(ECO_CONES)/cones.tcl flow/eco/eco_top.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/released.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/released.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) vars
	$(ECO_SETTINGS) ECO_VARS=$(TOP_ORFS)/objects/asap7/fsched/$(ECO_VARIANT)/vars.tcl ECO_START=released \
	    ECO_RESULT=6_1_fill ECO_CONES=$(ECO_CONES)/cones.tcl ECO_REPORT=$(ECO_BUILD)/eco_report.txt \
	    $(call route_script,flow/eco/eco_top.tcl) > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

eco-top: TOOL_THREADS = $(TOP_THREADS)
eco-top: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def
	grep -v "^  " $(ECO_BUILD)/eco_report.txt

# SIGN-OFF OF THE ECO'S TOP
# The released tile's views and report, as the released top's sign-off takes them.
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_NETLIST) $(ECO_STAMP)
	signoff run signoff/$(ECO_LEVEL).toml -j $(TOP_THREADS) --out $(BUILD)/signoff/$(ECO_LEVEL) -D tile_gds=$(TILE_GDS) \
	    -D tile_lef=$(TILE_LEF) -D tile_lib_slow=$(TILE_LIB_SLOW) \
	    -D tile_lib_typical=$(TILE_LIB_TYPICAL) -D tile_lib_fast=$(TILE_LIB_FAST) \
	    -D tile_report=$(BUILD)/signoff/$(TILE_LEVEL)/report.json $(SIGNOFF_ARGS)
