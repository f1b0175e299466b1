# Release 1.5: the slice of 1.4 laid out again at the 909 ps gpu_clk of the
# 1.1 GHz grade, from the same netlist and by the same stages.
G11_PERIOD_PS := 909
SLICE_G11_GRADE = GPU_PERIOD_PS=$(G11_PERIOD_PS)
SLICE_G11_NAME := rop_slice-g11
SLICE_G11_VARIANT := g11
SLICE_G11_RESULTS = $(LAYOUT_BUILD)/results/asap7/rop_slice/$(SLICE_G11_VARIANT)
SLICE_G11_LOGS = $(LAYOUT_BUILD)/logs/asap7/rop_slice/$(SLICE_G11_VARIANT)
SLICE_G11_INPUTS = $(LAYOUT_BUILD)/inputs/$(SLICE_G11_NAME)
SLICE_G11_NETLIST = $(BUILD)/synth/rop_slice/rop_slice.v
SLICE_G11_SPARES_VARIANT := g11s
SLICE_G11_SPARES_RESULTS = $(LAYOUT_BUILD)/results/asap7/rop_slice/$(SLICE_G11_SPARES_VARIANT)
SLICE_G11_SPARES_LOGS = $(LAYOUT_BUILD)/logs/asap7/rop_slice/$(SLICE_G11_SPARES_VARIANT)
SLICE_G11_VIEWS = $(LAYOUT_BUILD)/views/$(SLICE_G11_NAME)

slice_g11_flow = $(SLICE_G11_GRADE) $(call layout_flow,rop_slice) FLOW_VARIANT=$(1) \
  -o $(SLICE_G11_RESULTS)/1_2_yosys.v -o $(SLICE_G11_RESULTS)/1_2_yosys.sdc

# A new netlist, constraint or layout script clears every stage.
$(SLICE_G11_INPUTS)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_G11_NETLIST) $(wildcard constraints/rop_slice.*) $(wildcard $(LAYOUT_DIR)/rop_slice/* \
	  $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/*) $(LAYOUT_TOOL_FILES),$(LAYOUT_THREADS) $(SLICE_G11_GRADE))

$(SLICE_G11_RESULTS)/1_2_yosys.v: $(SLICE_G11_INPUTS)/inputs.sha256
	rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/rop_slice/$(SLICE_G11_VARIANT))
	mkdir -p $(SLICE_G11_RESULTS)
	{ sed 's/^/# /' $<; echo 'source $(abspath $(SLICE_SDC))'; } > $(SLICE_G11_RESULTS)/1_2_yosys.sdc
	cp $(SLICE_G11_NETLIST) $@

$(SLICE_G11_RESULTS)/5_2_route.odb: $(SLICE_G11_RESULTS)/1_2_yosys.v
	$(call slice_g11_flow,$(SLICE_G11_VARIANT)) $@

# hold repair on the routed layout, one run for each mode, then fill
SLICE_G11_HOLD_MARGIN ?= 10
SLICE_G11_SETUP_MARGIN ?= 5
SLICE_G11_HOLD = $(SLICE_G11_GRADE) LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  HOLD_THREADS=$(LAYOUT_THREADS) HOLD_MARGIN=$(SLICE_G11_HOLD_MARGIN) SETUP_MARGIN=$(SLICE_G11_SETUP_MARGIN) \
  HOLD_CORNERS='slow typ fast' HOLD_LIBS_slow='$(call view_libs,SS)' HOLD_LIBS_typ='$(call view_libs,TT)' \
  HOLD_LIBS_fast='$(call view_libs,FF)'

# Leakage recovery after the repair: LVT logic with more than the swap slack
# at SS goes to its RVT twin of the same footprint, and a cell left under the
# keep slack goes back.
SLICE_G11_RECOVER_STEPS ?= L:R
SLICE_G11_SWAP_SLACK ?= 80
SLICE_G11_KEEP_SLACK ?= 50
SLICE_G11_RECOVER = $(SLICE_G11_GRADE) LAYOUT_DIR=$(LAYOUT_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RECOVER_THREADS=$(LAYOUT_THREADS) \
  RECOVER_LIBS_slow='$(call view_libs,SS)' RECOVER_LIBS_fast='$(call view_libs,FF)' \
  RECOVER_SWAP_SLACK=$(SLICE_G11_SWAP_SLACK) RECOVER_KEEP_SLACK=$(SLICE_G11_KEEP_SLACK) \
  RECOVER_STEPS='$(SLICE_G11_RECOVER_STEPS)'

$(SLICE_G11_RESULTS)/hold.sha256: FORCE
	$(call stamp,$(SLICE_G11_RESULTS)/5_2_route.odb flow/hold/routed.tcl flow/power/recover.tcl $(LAYOUT_TOOL_FILES),\
	  $(SLICE_G11_HOLD_MARGIN) $(SLICE_G11_SETUP_MARGIN) $(SLICE_G11_SWAP_SLACK) $(SLICE_G11_KEEP_SLACK) $(SLICE_G11_RECOVER_STEPS))

$(SLICE_G11_RESULTS)/6_1_fill.odb: $(SLICE_G11_RESULTS)/hold.sha256
	rm -f $(SLICE_G11_RESULTS)/6_*
	$(SLICE_G11_HOLD) HOLD_MODE=func HOLD_SDC=$(abspath constraints/rop_slice.func.sdc) \
	  HOLD_START_DB=$(SLICE_G11_RESULTS)/5_2_route.odb HOLD_DB=$(SLICE_G11_RESULTS)/5_4_hold_func.odb \
	  $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(SLICE_G11_LOGS)/5_4_hold_func.log 2>&1 \
	  || { tail -30 $(SLICE_G11_LOGS)/5_4_hold_func.log; exit 1; }
	$(SLICE_G11_HOLD) HOLD_MODE=shift HOLD_SDC=$(abspath constraints/rop_slice.shift.sdc) \
	  HOLD_START_DB=$(SLICE_G11_RESULTS)/5_4_hold_func.odb HOLD_DB=$(SLICE_G11_RESULTS)/5_4_hold_shift.odb \
	  HOLD_FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(SLICE_G11_LOGS)/5_4_hold_shift.log 2>&1 \
	  || { tail -30 $(SLICE_G11_LOGS)/5_4_hold_shift.log; exit 1; }
	$(SLICE_G11_RECOVER) RECOVER_SDC=$(abspath constraints/rop_slice.func.sdc) RECOVER_START_DB=$(SLICE_G11_RESULTS)/5_4_hold_shift.odb \
	  RECOVER_DB=$@.new $(OPENROAD_EXE) -exit flow/power/recover.tcl > $(SLICE_G11_LOGS)/5_5_recover.log 2>&1 \
	  || { tail -30 $(SLICE_G11_LOGS)/5_5_recover.log; exit 1; }
	cp $(SLICE_G11_RESULTS)/5_1_grt.sdc $(SLICE_G11_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	grep -h '^hold:' $(SLICE_G11_LOGS)/5_4_hold_func.log $(SLICE_G11_LOGS)/5_4_hold_shift.log
	grep -h '^recover:' $(SLICE_G11_LOGS)/5_5_recover.log

$(SLICE_G11_RESULTS)/6_final.odb: $(SLICE_G11_RESULTS)/6_1_fill.odb
	$(call slice_g11_flow,$(SLICE_G11_VARIANT)) do-6_report do-gds

# the spares of 1.2, by the same stage
$(SLICE_G11_SPARES_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_G11_RESULTS)/6_final.odb $(SLICE_G11_RESULTS)/6_1_fill.sdc $(SLICE_G11_NETLIST) \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(SLICE_G11_SPARES_RESULTS)/6_1_fill.odb: $(SLICE_G11_SPARES_RESULTS)/inputs.sha256
	$(call spares_insert,rop_slice,$(SLICE_G11_RESULTS),$(SLICE_G11_SPARES_RESULTS),$(SLICE_G11_SPARES_LOGS),$(SLICE_G11_NETLIST),M6,M5)

$(SLICE_G11_SPARES_RESULTS)/6_final.odb: $(SLICE_G11_SPARES_RESULTS)/6_1_fill.odb
	$(call slice_g11_flow,$(SLICE_G11_SPARES_VARIANT)) do-6_report do-gds

# views, each timing model in a session of its own
$(SLICE_G11_VIEWS)/rop_slice.def: $(SLICE_G11_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || { tail -20 $(@D)/export_def.log; exit 1; }
	cp $(SLICE_G11_SPARES_RESULTS)/6_final.gds $(@D)/rop_slice.gds
	cp $(SLICE_G11_SPARES_RESULTS)/6_final.v $(@D)/rop_slice.v
	cp $(SLICE_G11_SPARES_RESULTS)/6_final.spef $(@D)/rop_slice.spef
	cp $(SLICE_G11_SPARES_RESULTS)/spares.txt $(@D)/

$(SLICE_G11_VIEWS)/rop_slice_%.lib: $(SLICE_G11_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(SLICE_G11_GRADE) TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_CORNER=$* VIEW_DB=$< \
	  VIEW_SPEF=$(SLICE_G11_SPARES_RESULTS)/6_final.spef VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ \
	  $(if $(filter slow,$*),VIEW_LEF=$(@D)/rop_slice.lef VIEW_PINS=$(@D)/rop_slice.pins) \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

slice-g11-route: synth-slice
	$(MAKE) --no-print-directory $(SLICE_G11_RESULTS)/5_2_route.odb

# A chip takes either grade with the same abstract, so the LEF and pin order
# are compared with those of 1.4.
# to global route only, where each change of the grade's flow is judged first
slice-g11-grt: synth-slice
	$(MAKE) --no-print-directory $(SLICE_G11_RESULTS)/1_2_yosys.v
	$(call slice_g11_flow,$(SLICE_G11_VARIANT)) $(SLICE_G11_RESULTS)/5_1_grt.odb

slice-g11-views: slice-g11-route slice-r14-views
	$(MAKE) --no-print-directory $(SLICE_G11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(SLICE_G11_SPARES_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(SLICE_G11_VIEWS)/rop_slice.def $(SLICE_G11_VIEWS)/rop_slice_slow.lib \
	  $(SLICE_G11_VIEWS)/rop_slice_typ.lib $(SLICE_G11_VIEWS)/rop_slice_fast.lib
	cmp $(SLICE_R14_VIEWS)/rop_slice.lef $(SLICE_G11_VIEWS)/rop_slice.lef
	cmp $(SLICE_R14_VIEWS)/rop_slice.pins $(SLICE_G11_VIEWS)/rop_slice.pins

slice-g11-final-rules: slice-g11-views
	RULES_DESIGN=$(SLICE_G11_SPARES_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(SLICE_G11_NAME).final.rules.txt \
	  $(SLICE_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

.PHONY: slice-g11-grt slice-g11-route slice-g11-views slice-g11-final-rules
