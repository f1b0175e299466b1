# Release 1.3: the top laid out again from the 1.1 netlist on the slice of
# 1.2, with the port registers' own clock branch, hold repair on the routed
# layout and the spares of 1.2 placed by the same stage.
R13_NAME := dione_rop-r13
R13_VARIANT := r13
R13_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(R13_VARIANT)
R13_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(R13_VARIANT)
R13_INPUTS = $(LAYOUT_BUILD)/inputs/$(R13_NAME)
R13_NETLIST = $(BUILD)/synth/$(ECO_NAME)/dione_rop.v
R13_SLICE_FILES = $(SLICE_ECO2_VIEWS)/rop_slice.lef $(SLICE_ECO2_VIEWS)/rop_slice_slow.lib \
  $(SLICE_ECO2_VIEWS)/rop_slice_fast.lib $(SLICE_ECO2_VIEWS)/rop_slice.gds
R13_SPARES_VARIANT := r13s
R13_SPARES_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(R13_SPARES_VARIANT)
R13_SPARES_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(R13_SPARES_VARIANT)
R13_VIEWS = $(LAYOUT_BUILD)/views/$(R13_NAME)

r13_flow = $(call layout_flow,dione_rop) $(TOP_ECO2_BACK_END) FLOW_VARIANT=$(1) \
  -o $(R13_RESULTS)/1_2_yosys.v -o $(R13_RESULTS)/1_2_yosys.sdc

# A new netlist, constraint, layout script or slice view clears every stage.
$(R13_INPUTS)/inputs.sha256: FORCE
	$(call stamp,$(R13_NETLIST) $(wildcard constraints/dione_rop.*) $(wildcard $(LAYOUT_DIR)/dione_rop/* \
	  $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/*) $(LAYOUT_TOOL_FILES) $(R13_SLICE_FILES),$(LAYOUT_THREADS))

$(R13_RESULTS)/1_2_yosys.v: $(R13_INPUTS)/inputs.sha256
	rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/dione_rop/$(R13_VARIANT))
	mkdir -p $(R13_RESULTS)
	{ sed 's/^/# /' $<; echo 'source $(abspath $(TOP_SDC))'; } > $(R13_RESULTS)/1_2_yosys.sdc
	cp $(R13_NETLIST) $@

$(R13_RESULTS)/5_2_route.odb: $(R13_RESULTS)/1_2_yosys.v
	$(call r13_flow,$(R13_VARIANT)) $@

# hold repair on the routed layout, one run for each mode, then fill
R13_HOLD_MARGIN ?= 5
R13_SETUP_MARGIN ?= 30
R13_HOLD_CORNERS = slow typ fast
R13_HOLD = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  HOLD_THREADS=$(LAYOUT_THREADS) HOLD_MARGIN=$(R13_HOLD_MARGIN) SETUP_MARGIN=$(R13_SETUP_MARGIN) HOLD_CORNERS='$(R13_HOLD_CORNERS)' \
  HOLD_LIBS_slow='$(call view_libs,SS) $(SLICE_ECO2_VIEWS)/rop_slice_slow.lib' \
  HOLD_LIBS_typ='$(call view_libs,TT) $(SLICE_ECO2_VIEWS)/rop_slice_typ.lib' \
  HOLD_LIBS_fast='$(call view_libs,FF) $(SLICE_ECO2_VIEWS)/rop_slice_fast.lib'

$(R13_RESULTS)/hold.sha256: FORCE
	$(call stamp,$(R13_RESULTS)/5_2_route.odb flow/hold/routed.tcl $(LAYOUT_TOOL_FILES),$(R13_HOLD_MARGIN) $(R13_SETUP_MARGIN) $(R13_HOLD_CORNERS))

$(R13_RESULTS)/6_1_fill.odb: $(R13_RESULTS)/hold.sha256
	rm -f $(R13_RESULTS)/6_*
	$(R13_HOLD) HOLD_MODE=func HOLD_SDC=$(abspath constraints/dione_rop.func.sdc) HOLD_START_DB=$(R13_RESULTS)/5_2_route.odb \
	  HOLD_DB=$(R13_RESULTS)/5_4_hold_func.odb $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(R13_LOGS)/5_4_hold_func.log 2>&1 \
	  || { tail -30 $(R13_LOGS)/5_4_hold_func.log; exit 1; }
	$(R13_HOLD) HOLD_MODE=shift HOLD_SDC=$(abspath constraints/dione_rop.shift.sdc) HOLD_START_DB=$(R13_RESULTS)/5_4_hold_func.odb \
	  HOLD_DB=$@.new HOLD_FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(R13_LOGS)/5_4_hold_shift.log 2>&1 \
	  || { tail -30 $(R13_LOGS)/5_4_hold_shift.log; exit 1; }
	cp $(R13_RESULTS)/5_1_grt.sdc $(R13_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	grep -h '^hold:' $(R13_LOGS)/5_4_hold_func.log $(R13_LOGS)/5_4_hold_shift.log

$(R13_RESULTS)/6_final.odb: $(R13_RESULTS)/6_1_fill.odb
	$(call r13_flow,$(R13_VARIANT)) do-6_report do-gds

# the spares of 1.2, by the same stage
$(R13_SPARES_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(R13_RESULTS)/6_final.odb $(R13_RESULTS)/6_1_fill.sdc $(R13_NETLIST) \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(R13_SPARES_RESULTS)/6_1_fill.odb: $(R13_SPARES_RESULTS)/inputs.sha256
	$(call spares_insert,dione_rop,$(R13_RESULTS),$(R13_SPARES_RESULTS),$(R13_SPARES_LOGS),$(R13_NETLIST),M7,M6)

$(R13_SPARES_RESULTS)/6_final.odb: $(R13_SPARES_RESULTS)/6_1_fill.odb
	$(call r13_flow,$(R13_SPARES_VARIANT)) do-6_report do-gds

r13-route: slice-eco2-views eco-sources synth-eco
	$(MAKE) --no-print-directory $(R13_RESULTS)/5_2_route.odb

r13-views: r13-route
	$(MAKE) --no-print-directory $(R13_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(R13_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(R13_VIEWS)
	LAYOUT_DB=$(R13_SPARES_RESULTS)/6_final.odb LAYOUT_DEF=$(R13_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(R13_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(R13_VIEWS)/export_def.log; exit 1; }
	cp $(R13_SPARES_RESULTS)/6_final.gds $(R13_VIEWS)/dione_rop.gds
	cp $(R13_SPARES_RESULTS)/6_final.v $(R13_VIEWS)/dione_rop.v
	cp $(R13_SPARES_RESULTS)/spares.txt $(R13_VIEWS)/

# rules reports and the project's own checks on the 1.3 top, beside the 1.2 slice
r13-final-rules: r13-views
	RULES_DESIGN=$(R13_SPARES_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(R13_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

R13_CHECKS = CHECKS_BUILD=$(BUILD)/checks-1.3 CHECK_NETLIST_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(R13_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(R13_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(R13_SPARES_RESULTS)/6_final.spef \
  CHECK_SCAN_REPORT_dione_rop=$(LAYOUT_BUILD)/reports/asap7/dione_rop/$(R13_VARIANT)/scan_chains.txt \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.sv))'

r13-checks: eco-sources
	$(MAKE) --no-print-directory -k checks $(R13_CHECKS)
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=dione_rop SPARES_DEF_dione_rop=$(R13_VIEWS)/dione_rop.def
	$(MAKE) --no-print-directory bumps-check BUMPS_DEF=$(R13_VIEWS)/dione_rop.def
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=dione_rop HOLD_COUNT_DEF=$(R13_VIEWS)/dione_rop.def

# hand-off views of release 1.3: the new top beside the slice of 1.2
R13_HANDOFF_OUT ?= $(BUILD)/handoff-1.3

r13-handoff: r13-views
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(R13_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_ECO2_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_ECO2_VIEWS) HANDOFF_TOP_RESULTS=$(R13_SPARES_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.3/scan
	$(call spare_list,$(SLICE_ECO2_RESULTS)/spares.txt,$(R13_HANDOFF_OUT)/rop_slice/rop_slice.spares.txt)
	$(call spare_list,$(R13_SPARES_RESULTS)/spares.txt,$(R13_HANDOFF_OUT)/dione_rop/dione_rop.spares.txt)
	@wc -l $(R13_HANDOFF_OUT)/*/*.spares.txt

.PHONY: r13-route r13-views r13-final-rules r13-checks r13-handoff
