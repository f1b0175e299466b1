export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = rop_slice
export DESIGN_NICKNAME = rop_slice
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export TARGET_UTILIZATION = 50
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/rop_slice/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/rop_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/rop_slice/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/rop_slice/macros.tcl
export PDN_TCL = $(LAYOUT_DIR)/rop_slice/pdn.tcl
export RESERVED_TRACK_LAYERS = M6

# placement
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan/stitch.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_DIR)/rules/padding.tcl
export SCAN_CHAINS = 4
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)/rop_slice/cts_pre.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/rop_slice/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half $(CLOCK_TREE_ARGS) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/rop_slice/route_pre.tcl
export MIN_CLK_ROUTING_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_PDN_TCL = $(LAYOUT_DIR)/rop_slice/pdn_post.tcl

# Release 1.4 lays the slice out again. Its chains are stitched again by
# clock arrival once the tree is built, placement and global route keep
# only a small hold margin, and hold is repaired on the routed layout with
# its extraction.
ifeq ($(FLOW_VARIANT),r14)
export HOLD_SLACK_MARGIN = 5
export SCAN_REORDER_WINDOW = 10
export SCAN_REORDER_KEEP_END = 1
export SRAM_CLOCK_LEAD = 20
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
endif

# Release 1.5 lays the slice out again by the method of 1.4 at the 909 ps
# gpu_clk of the 1.1 GHz grade.
ifeq ($(FLOW_VARIANT),g11)
export HOLD_SLACK_MARGIN = 5
export SCAN_REORDER_WINDOW = 10
export SCAN_REORDER_KEEP_END = 1
export SRAM_CLOCK_LEAD = 20
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
endif
