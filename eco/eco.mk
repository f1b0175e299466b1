# Release 1.1: the 1.0 RTL and testbench with the ECO's patches, in a copy
# under the build folder, since the released sources stay as they are.
ECO_NAME := dione_rop-eco1
ECO_DESIGN := eco/$(ECO_NAME).json
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched

$(BUILD)/synth/$(ECO_NAME)/inputs.sha256: $(ECO_SRC)/patched

# the patched RTL, synthesized as the top is
$(eval $(call synth_level,$(ECO_NAME),gpu_rst_n fab_rst_n,rop_slice,,$(ECO_DESIGN),dione_rop))
synth-eco: $(BUILD)/synth/$(ECO_NAME)/dione_rop.v

# functional patch: the 1.0 netlist taken on to the resynthesized one
ECO_PATCH_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_SLICE_LEF)

$(ECO_BUILD)/edits.txt: $(BUILD)/synth/dione_rop/dione_rop.v $(BUILD)/synth/$(ECO_NAME)/dione_rop.v tools/eco_patch.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_LIBS='$(SLOW_LIBS) $(TOP_SLICE_SLOW_LIB)' ECO_LEFS='$(ECO_PATCH_LEFS)' \
	ECO_OLD_NETLIST=$(BUILD)/synth/dione_rop/dione_rop.v ECO_NEW_NETLIST=$(BUILD)/synth/$(ECO_NAME)/dione_rop.v \
	ECO_TOP=dione_rop ECO_EDITS=$@.new $(OPENROAD_EXE) -exit tools/eco_patch.tcl > $(ECO_BUILD)/edits.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/edits.log; exit 1; }
	grep -h '^eco patch' $(ECO_BUILD)/edits.log
	mv $@.new $@

.PHONY: eco-sources synth-eco

# The ECO on the routed 1.0 top: the functional patch between the two
# syntheses is applied to the 1.0 database, the new cells are placed in free
# sites beside the cells that they connect to, and only the touched nets are
# routed again. The flow's last stages then report, stream the GDS and write
# the views.
ECO_VARIANT := eco1
ECO_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(ECO_VARIANT)
ECO_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(ECO_VARIANT)
ECO_VIEWS = $(LAYOUT_BUILD)/views/$(ECO_NAME)
ECO_ROOM_UM ?= 1.0

$(ECO_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc $(ECO_BUILD)/edits.txt \
	  flow/eco/apply.tcl flow/rules/padding.tcl, \
	  $(LAYOUT_THREADS) $(ECO_ROOM_UM))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/inputs.sha256
	rm -rf $(ECO_RESULTS)/6_* $(ECO_LOGS) $(LAYOUT_BUILD)/reports/asap7/dione_rop/$(ECO_VARIANT)
	mkdir -p $(ECO_LOGS)
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(ECO_BUILD)/edits.txt ECO_DB=$@.new ECO_PREFIX=$(ECO_VARIANT) \
	ECO_REPORT=$(ECO_RESULTS)/eco_changes.txt ECO_DRC_REPORT=$(ECO_RESULTS)/eco_route_drc.rpt ECO_ROOM_UM=$(ECO_ROOM_UM) \
	ECO_THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/eco/apply.tcl > $(ECO_LOGS)/eco_apply.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_apply.log; exit 1; }
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	tail -1 $(ECO_RESULTS)/eco_changes.txt

ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call layout_flow,dione_rop) $(TOP_BACK_END) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco-layout: eco-sources $(ECO_BUILD)/edits.txt
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

.PHONY: eco-layout

# views of the ECO layout for sign-off
eco-views: eco-layout
	@mkdir -p $(ECO_VIEWS)
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(ECO_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/export_def.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/dione_rop.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/dione_rop.v
	cp $(ECO_RESULTS)/eco_changes.txt $(ECO_VIEWS)/

.PHONY: eco-views

# rules reports and the project's own checks on the ECO layout, with the
# routed slice of 1.0
eco-final-rules: eco-layout
	RULES_DESIGN=$(ECO_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(ECO_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

ECO_CHECKS = CHECKS_BUILD=$(BUILD)/checks-$(ECO_NAME) CHECK_NETLIST_dione_rop=$(ECO_VIEWS)/dione_rop.v \
  CHECK_DEF_dione_rop=$(ECO_VIEWS)/dione_rop.def CHECK_SPEF_dione_rop=$(ECO_RESULTS)/6_final.spef \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.sv))'

eco-checks: eco-sources
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

.PHONY: eco-final-rules eco-checks

# hand-off views of release 1.1: the ECO top beside the 1.0 slice
ECO_HANDOFF_OUT ?= $(BUILD)/handoff-1.1

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(ECO_HANDOFF_OUT) HANDOFF_TOP_RESULTS=$(ECO_RESULTS) \
	  HANDOFF_SCAN_LOGS=$(BUILD)/checks-$(ECO_NAME)/scan

.PHONY: eco-handoff
