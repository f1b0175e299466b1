export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dione_rop
export DESIGN_NICKNAME = dione_rop
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

# the slice is placed from its own abstract and timing view
export SLICE_VIEW_DIR ?= $(LAYOUT_DIR)/../build/layout/results/asap7/rop_slice/base
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/rop_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/rop_slice_typ.lib

# floorplan
export TARGET_UTILIZATION = 50
export SPINE_WIDTH = 23.808
export CHANNEL_WIDTH = 10.752
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/dione_rop/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/dione_rop/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/dione_rop/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/dione_rop/slices.tcl
export PDN_TCL = $(LAYOUT_DIR)/dione_rop/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/dione_rop/pdn_post.tcl
export RESERVED_TRACK_LAYERS = M6 M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan/stitch.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_CTS_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export SCAN_CHAIN_CLOCKS = 4 gpu_clk 5 fab_clk
export SCAN_EXCLUDE = *_sync.*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
