# Release 1.4: the slice laid out again from its synthesis, with its chains
# stitched again after the tree, hold repair on the routed layout and the
# spares of 1.2 placed by the same stage.
SLICE_R14_NAME := rop_slice-r14
SLICE_R14_VARIANT := r14
SLICE_R14_RESULTS = $(LAYOUT_BUILD)/results/asap7/rop_slice/$(SLICE_R14_VARIANT)
SLICE_R14_LOGS = $(LAYOUT_BUILD)/logs/asap7/rop_slice/$(SLICE_R14_VARIANT)
SLICE_R14_INPUTS = $(LAYOUT_BUILD)/inputs/$(SLICE_R14_NAME)
SLICE_R14_NETLIST = $(BUILD)/synth/rop_slice/rop_slice.v
SLICE_R14_SPARES_VARIANT := r14s
SLICE_R14_SPARES_RESULTS = $(LAYOUT_BUILD)/results/asap7/rop_slice/$(SLICE_R14_SPARES_VARIANT)
SLICE_R14_SPARES_LOGS = $(LAYOUT_BUILD)/logs/asap7/rop_slice/$(SLICE_R14_SPARES_VARIANT)
SLICE_R14_VIEWS = $(LAYOUT_BUILD)/views/$(SLICE_R14_NAME)

slice_r14_flow = $(call layout_flow,rop_slice) FLOW_VARIANT=$(1) \
  -o $(SLICE_R14_RESULTS)/1_2_yosys.v -o $(SLICE_R14_RESULTS)/1_2_yosys.sdc

# A new netlist, constraint or layout script clears every stage.
$(SLICE_R14_INPUTS)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_R14_NETLIST) $(wildcard constraints/rop_slice.*) $(wildcard $(LAYOUT_DIR)/rop_slice/* \
	  $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/*) $(LAYOUT_TOOL_FILES),$(LAYOUT_THREADS))

$(SLICE_R14_RESULTS)/1_2_yosys.v: $(SLICE_R14_INPUTS)/inputs.sha256
	rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/rop_slice/$(SLICE_R14_VARIANT))
	mkdir -p $(SLICE_R14_RESULTS)
	{ sed 's/^/# /' $<; echo 'source $(abspath $(SLICE_SDC))'; } > $(SLICE_R14_RESULTS)/1_2_yosys.sdc
	cp $(SLICE_R14_NETLIST) $@

$(SLICE_R14_RESULTS)/5_2_route.odb: $(SLICE_R14_RESULTS)/1_2_yosys.v
	$(call slice_r14_flow,$(SLICE_R14_VARIANT)) $@

# hold repair on the routed layout, one run for each mode, then fill
SLICE_R14_HOLD_MARGIN ?= 10
SLICE_R14_SETUP_MARGIN ?= 5
SLICE_R14_HOLD = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  HOLD_THREADS=$(LAYOUT_THREADS) HOLD_MARGIN=$(SLICE_R14_HOLD_MARGIN) SETUP_MARGIN=$(SLICE_R14_SETUP_MARGIN) \
  HOLD_CORNERS='slow typ fast' HOLD_LIBS_slow='$(call view_libs,SS)' HOLD_LIBS_typ='$(call view_libs,TT)' \
  HOLD_LIBS_fast='$(call view_libs,FF)'

# Leakage recovery after the repair: LVT logic with more than the swap slack
# at SS goes to its RVT twin of the same footprint, and a cell left under the
# keep slack goes back.
SLICE_R14_RECOVER_STEPS ?= L:R
SLICE_R14_SWAP_SLACK ?= 80
SLICE_R14_KEEP_SLACK ?= 50
SLICE_R14_RECOVER = LAYOUT_DIR=$(LAYOUT_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RECOVER_THREADS=$(LAYOUT_THREADS) \
  RECOVER_LIBS_slow='$(call view_libs,SS)' RECOVER_LIBS_fast='$(call view_libs,FF)' \
  RECOVER_SWAP_SLACK=$(SLICE_R14_SWAP_SLACK) RECOVER_KEEP_SLACK=$(SLICE_R14_KEEP_SLACK) \
  RECOVER_STEPS='$(SLICE_R14_RECOVER_STEPS)'

$(SLICE_R14_RESULTS)/hold.sha256: FORCE
	$(call stamp,$(SLICE_R14_RESULTS)/5_2_route.odb flow/hold/routed.tcl flow/power/recover.tcl $(LAYOUT_TOOL_FILES),\
	  $(SLICE_R14_HOLD_MARGIN) $(SLICE_R14_SETUP_MARGIN) $(SLICE_R14_SWAP_SLACK) $(SLICE_R14_KEEP_SLACK) $(SLICE_R14_RECOVER_STEPS))

$(SLICE_R14_RESULTS)/6_1_fill.odb: $(SLICE_R14_RESULTS)/hold.sha256
	rm -f $(SLICE_R14_RESULTS)/6_*
	$(SLICE_R14_HOLD) HOLD_MODE=func HOLD_SDC=$(abspath constraints/rop_slice.func.sdc) \
	  HOLD_START_DB=$(SLICE_R14_RESULTS)/5_2_route.odb HOLD_DB=$(SLICE_R14_RESULTS)/5_4_hold_func.odb \
	  $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(SLICE_R14_LOGS)/5_4_hold_func.log 2>&1 \
	  || { tail -30 $(SLICE_R14_LOGS)/5_4_hold_func.log; exit 1; }
	$(SLICE_R14_HOLD) HOLD_MODE=shift HOLD_SDC=$(abspath constraints/rop_slice.shift.sdc) \
	  HOLD_START_DB=$(SLICE_R14_RESULTS)/5_4_hold_func.odb HOLD_DB=$(SLICE_R14_RESULTS)/5_4_hold_shift.odb \
	  HOLD_FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(SLICE_R14_LOGS)/5_4_hold_shift.log 2>&1 \
	  || { tail -30 $(SLICE_R14_LOGS)/5_4_hold_shift.log; exit 1; }
	$(SLICE_R14_RECOVER) RECOVER_SDC=$(abspath constraints/rop_slice.func.sdc) RECOVER_START_DB=$(SLICE_R14_RESULTS)/5_4_hold_shift.odb \
	  RECOVER_DB=$@.new $(OPENROAD_EXE) -exit flow/power/recover.tcl > $(SLICE_R14_LOGS)/5_5_recover.log 2>&1 \
	  || { tail -30 $(SLICE_R14_LOGS)/5_5_recover.log; exit 1; }
	cp $(SLICE_R14_RESULTS)/5_1_grt.sdc $(SLICE_R14_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	grep -h '^hold:' $(SLICE_R14_LOGS)/5_4_hold_func.log $(SLICE_R14_LOGS)/5_4_hold_shift.log
	grep -h '^recover:' $(SLICE_R14_LOGS)/5_5_recover.log

$(SLICE_R14_RESULTS)/6_final.odb: $(SLICE_R14_RESULTS)/6_1_fill.odb
	$(call slice_r14_flow,$(SLICE_R14_VARIANT)) do-6_report do-gds

# the spares of 1.2, by the same stage
$(SLICE_R14_SPARES_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_R14_RESULTS)/6_final.odb $(SLICE_R14_RESULTS)/6_1_fill.sdc $(SLICE_R14_NETLIST) \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(SLICE_R14_SPARES_RESULTS)/6_1_fill.odb: $(SLICE_R14_SPARES_RESULTS)/inputs.sha256
	$(call spares_insert,rop_slice,$(SLICE_R14_RESULTS),$(SLICE_R14_SPARES_RESULTS),$(SLICE_R14_SPARES_LOGS),$(SLICE_R14_NETLIST),M6,M5)

$(SLICE_R14_SPARES_RESULTS)/6_final.odb: $(SLICE_R14_SPARES_RESULTS)/6_1_fill.odb
	$(call slice_r14_flow,$(SLICE_R14_SPARES_VARIANT)) do-6_report do-gds

# views, each timing model in a session of its own
$(SLICE_R14_VIEWS)/rop_slice.def: $(SLICE_R14_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || { tail -20 $(@D)/export_def.log; exit 1; }
	cp $(SLICE_R14_SPARES_RESULTS)/6_final.gds $(@D)/rop_slice.gds
	cp $(SLICE_R14_SPARES_RESULTS)/6_final.v $(@D)/rop_slice.v
	cp $(SLICE_R14_SPARES_RESULTS)/6_final.spef $(@D)/rop_slice.spef
	cp $(SLICE_R14_SPARES_RESULTS)/spares.txt $(@D)/

$(SLICE_R14_VIEWS)/rop_slice_%.lib: $(SLICE_R14_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_CORNER=$* VIEW_DB=$< \
	  VIEW_SPEF=$(SLICE_R14_SPARES_RESULTS)/6_final.spef VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ \
	  $(if $(filter slow,$*),VIEW_LEF=$(@D)/rop_slice.lef VIEW_PINS=$(@D)/rop_slice.pins) \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

slice-r14-route: synth-slice
	$(MAKE) --no-print-directory $(SLICE_R14_RESULTS)/5_2_route.odb

# The chip's abstract of the slice must not change, so its LEF and pin order
# are compared with those of 1.2, which are built first where they are missing.
slice-r14-views: slice-r14-route slice-eco2-views
	$(MAKE) --no-print-directory $(SLICE_R14_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(SLICE_R14_SPARES_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(SLICE_R14_VIEWS)/rop_slice.def $(SLICE_R14_VIEWS)/rop_slice_slow.lib \
	  $(SLICE_R14_VIEWS)/rop_slice_typ.lib $(SLICE_R14_VIEWS)/rop_slice_fast.lib
	cmp $(SLICE_ECO2_VIEWS)/rop_slice.lef $(SLICE_R14_VIEWS)/rop_slice.lef
	cmp $(SLICE_ECO2_VIEWS)/rop_slice.pins $(SLICE_R14_VIEWS)/rop_slice.pins

slice-r14-final-rules: slice-r14-views
	RULES_DESIGN=$(SLICE_R14_SPARES_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(SLICE_R14_NAME).final.rules.txt \
	  $(SLICE_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

.PHONY: slice-r14-route slice-r14-views slice-r14-final-rules
