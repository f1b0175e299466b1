export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dione_rop
export DESIGN_NICKNAME = dione_rop
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

# The slice comes as its abstract and timing views. The placed slice has a
# typical view only, which then stands for both corners.
export SLICE_VIEW_DIR ?= $(LAYOUT_DIR)/../build/layout/results/asap7/rop_slice/base
export SLICE_LEF ?= $(SLICE_VIEW_DIR)/rop_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEW_DIR)/rop_slice_typ.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEW_DIR)/rop_slice_typ.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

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
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/dione_rop/global_route_pre.tcl
export SCAN_CHAIN_CLOCKS = 4 gpu_clk 5 fab_clk
export SCAN_EXCLUDE = *_sync.*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# clock tree
export TOP_CONSTRAINTS ?= $(LAYOUT_DIR)/../constraints/dione_rop.func.sdc
export PRE_CTS_TCL = $(LAYOUT_DIR)/dione_rop/clock_tree.tcl
export CTS_ARGS = $(CLOCK_TREE_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/dione_rop/cts_post.tcl
export CLOCK_PORTS = gpu_clk fab_clk
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_PAD_DELAY = 40
export CLOCK_CORNER_LATE = 25
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_R
export CLOCK_TRIM_BUFFERS = BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
export CLOCK_MAX_SLEW = 70
export CLOCK_MAX_SKEW = 40
export CLOCK_CLUSTER_SIZE = 24
# Hold repair at global route kept 10 ps, and sign-off then read 1.1 ps at
# FF on input paths into the distributor, whose capture clocks lie up to
# 35 ps after the mean arrival that the port budgets count from. The wire
# estimates at global route overstate the hold of these short paths by 10 to
# 25 ps against the routed extraction, so repair keeps 35 ps.
export HOLD_SLACK_MARGIN = 35

# Repair keeps slews a fifth under the limit, because long spine wires gain
# slew from routing after their last repair.
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# finishing
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/dione_rop/final_report_pre.tcl

# Release 1.3 lays the top out again. The registers that capture from the
# gpu_clk inputs get a clock branch of their own, whose middle arrival lies
# 15 ps before the port budgets' reference. The chains are stitched again by
# clock arrival, so that a shift path captures at most about 10 ps after its
# launch. Placement and global route then keep only 10 ps of hold in hand,
# and hold is repaired on the routed layout with its extraction.
ifeq ($(FLOW_VARIANT),r13)
export PORT_CLOCK_INPUTS = frag* bin_* axi_* gpu_rst_n
export PORT_CLOCK_LEAD = 15
export HOLD_SLACK_MARGIN = 10
export SCAN_REORDER_WINDOW = 10
endif

# Release 1.4 lays the top out again by the method of 1.3 on the slice of
# 1.4. The leaf drivers of the corner and port branches are sized so that
# each branch's registers arrive close together, which takes the die's skew
# away from the limit. The port registers, measured flat, lay 9 to 39 ps
# before the mean of the top's registers with a lead of 15 ps and were the
# die's earliest at SS, so their branch aims 5 ps before the mean.
ifeq ($(FLOW_VARIANT),r14)
export PORT_CLOCK_INPUTS = frag* bin_* axi_* gpu_rst_n
export PORT_CLOCK_LEAD = 5
export HOLD_SLACK_MARGIN = 10
export SCAN_REORDER_WINDOW = 10
export CLOCK_LEAF_TARGET = 90
export CLOCK_LEAF_PAD_GAP = 15
export CLOCK_LEAF_PASSES = 3
export SCAN_EN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_LEAF_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_GATES = ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
endif

# Release 1.5 lays the top out again by the method of 1.4 at the 909 ps
# gpu_clk of the 1.1 GHz grade, and balances the leaves and the port branch
# again on the parasitics of global route.
ifeq ($(FLOW_VARIANT),g11)
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/dione_rop/clock_routed.tcl
# The worst input paths capture on the earliest leaves of the port branch,
# so its leaves are raised to the latest of them.
export CLOCK_LEAF_PORT_TARGET = 100
# Setup repair after the tree and at global route stopped with input paths
# still missing, because further steps were not worth their area at the
# default price, so the grade takes 1 % of period at 10 % of area.
export REPAIR_AREA_PER_PERIOD = 10
# The restitched chain ended on its earliest register, which drives
# scan_out[4] and lay 52 ps before the mean at sign-off, over the port skew
# limit of 5% of the period.
export SCAN_REORDER_END_WINDOW = 10
export PORT_CLOCK_INPUTS = frag* bin_* axi_* gpu_rst_n
export PORT_CLOCK_LEAD = 5
export HOLD_SLACK_MARGIN = 10
export SCAN_REORDER_WINDOW = 10
export CLOCK_LEAF_TARGET = 90
export CLOCK_LEAF_PAD_GAP = 15
export CLOCK_LEAF_PASSES = 3
export SCAN_EN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_LEAF_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_GATES = ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
endif
