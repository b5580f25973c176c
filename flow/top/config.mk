export DESIGN_NAME = fsched
export DESIGN_NICKNAME = fsched
export PLATFORM = asap7

export TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/top

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The tile enters as its abstract and its slow and fast timing views from the
# tile flow. Setup is repaired at the slow corner and hold at both.
TILE_LEF ?= $(PROJECT_DIR)/build/tile/abstract/fsched_tile.lef
TILE_LIB_SLOW ?= $(PROJECT_DIR)/build/tile/abstract/fsched_tile_slow.lib
TILE_LIB_FAST ?= $(PROJECT_DIR)/build/tile/abstract/fsched_tile_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(SRAM_LIB)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/fsched.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fsched/flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/fsched/func.sdc

# FLOORPLAN
# Die, core, macro places and pin regions come from flow/top/floorplan.py.
-include $(TOP_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_release.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(TOP_DIR)/wire_rc.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Twice the stock timing weight, on twice the share of nets near the worst
# slack. With the port registers held in their strips, the stock weights left
# the links' next-state logic halfway to the tiles (-148 ps); these met.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/strip_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/strip_ports.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/report_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# BUFx12 on M5 keeps the insertion short. Skew is bounded, since the tree
# builder otherwise spends it on timing, and the port registers must stay
# within 30 ps of their mean. The SRAM joins the register tree after it is
# built, and the AXI tree is lengthened to the strips' arrival. The root
# muxes are not copied, so that one chain after the AXI mux delays all of it.
# The constraints are read again behind the tree before repair, and setup is
# repaired with 30 ps in hand, which the routed wires took back.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 40 -max_slew 60 -no_gate_clones
export SETUP_SLACK_MARGIN = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Hold is checked again on the extracted routed wires, and endpoints within
# 5 ps of a miss get delay buffers (post_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/post_route.tcl
export POST_ROUTE_HOLD_MARGIN = 5

# FINISH
# The tiles' GDS is merged once the tile flow has written it. Until then the
# merge leaves the tiles empty, as it does the SRAM, which has no layout.
TILE_GDS ?= $(PROJECT_DIR)/build/tile/final/fsched_tile.gds
ifneq ($(wildcard $(TILE_GDS)),)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|fsched_tile
endif
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/post_final.tcl
