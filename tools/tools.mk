# TOOLS
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
TOOL_THREADS := 8

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,VT_LIST,SOURCES), barring the cells in DONT_USE and with the RTL_DEFINES
synthesize = SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(DONT_USE)" $(5) > $(2)/synth.log 2>&1

# ROUTER
# $(call route_script,SCRIPT) runs one Tcl script of OpenROAD commands.
route_script = $(ROUTER) -no_init -no_splash -threads $(TOOL_THREADS) -exit $(1)
ROUTER_FLOW_VARS := OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TOOL_THREADS)

# EQUIVALENCE
# $(call check_equivalence,TOP,FOLDER,SOURCES,NETLIST,STAGES,LIBRARIES) proves the netlist equal to the RTL
# with the shift enable held low and the chains' outputs left out. The folder must be a real path, with the
# inputs one folder below it.
define check_equivalence
rm -rf $(2) && mkdir -p $(2)/in
python3 flow/common/remove_port.py $(4) scan_out $(2)/in/net.v
$(SYNTHESIS) ref --top $(1) $(RTL_DEFINES:%=-D %) --remove-port scan_out $(6:%=--lib %) -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1
cp -r $(5) $(2)/in/stages
printf '%s\n' "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(6:%='%'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(TOOL_THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" > $(2)/job.yaml
cd $(2) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(2)/run.log
endef
