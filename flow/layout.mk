LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_DIR)/..)
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_THREADS ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)
VIEWER_EXE ?= $(shell command -v openroad)

SLICE_NETLIST ?= $(LAYOUT_ROOT)/build/synth/rop_slice/rop_slice.v
SLICE_SDC ?= $(LAYOUT_ROOT)/constraints/rop_slice.func.sdc
TOP_NETLIST ?= $(LAYOUT_ROOT)/build/synth/dione_rop/dione_rop.v
TOP_SDC ?= $(LAYOUT_ROOT)/constraints/dione_rop.func.sdc

# scan flip-flops stay usable by repair, the flop without a scan twin does not
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

layout_results = $(LAYOUT_BUILD)/results/asap7/$(1)/base
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_DIR)/$(1)/config.mk WORK_HOME=$(LAYOUT_BUILD) \
  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_FLOW_ARGS) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

# The flow starts from the synthesized netlist and a constraint file that
# sources the level's own, so that the files it sources are found beside it.
# A change of the netlist or of any constraint file clears every stage of
# that level.
define layout_inputs
mkdir -p $(LAYOUT_BUILD)/inputs/$(1)
cp $(2) $(LAYOUT_BUILD)/inputs/$(1)/netlist.v
{ sha256sum $(basename $(basename $(3))).* | sed 's/^/# /'; echo 'source $(abspath $(3))'; } > $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc
cmp -s $(LAYOUT_BUILD)/inputs/$(1)/netlist.v $(call layout_results,$(1))/1_2_yosys.v && \
  cmp -s $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc $(call layout_results,$(1))/1_2_yosys.sdc || \
  { rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/$(1)) && \
    mkdir -p $(call layout_results,$(1)) && \
    cp $(LAYOUT_BUILD)/inputs/$(1)/netlist.v $(call layout_results,$(1))/1_2_yosys.v && \
    cp $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc $(call layout_results,$(1))/1_2_yosys.sdc; }
endef

.PHONY: slice-floorplan slice-place slice-abstract slice-def slice-image
slice-floorplan:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) floorplan

slice-place:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) place
