# DESIGN
export DESIGN_NAME = fsched_tile
export DESIGN_NICKNAME = fsched_tile
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/fsched_tile/flow.sdc
export TILE_FLOW_SDC = $(SDC_FILE)
export TILE_FUNC_SDC = $(PROJECT_ROOT)/constraints/fsched_tile/func.sdc
# Every stage sources this file after its constraints, in place of the platform's wire values.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tile/stage_setup.tcl

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# Setup is repaired at the slow corner and hold at both, as sign-off times them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
include $(TILE_BUILD)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(TILE_BUILD)/floorplan/pins.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tile/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tile/post_floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tile/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# The tile has no synchronizer, since core_reset arrives from a register of the top.
export SCAN_FIRST_STAGES =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/tile/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/tile/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/tile/check_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# A BUFx12 tree on M5 keeps the insertion short. Skew is bounded, since the tree builder otherwise spends it on
# timing, and the registers at the ports must stay near their mean arrival.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 40 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tile/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tile/post_grt.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/tile/post_final.tcl
