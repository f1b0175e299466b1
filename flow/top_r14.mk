# Release 1.4: the top laid out again by the method of 1.3 on the slice of
# 1.4, with the leaves of its corner and port branches balanced.
R14_NAME := dione_rop-r14
R14_VARIANT := r14
R14_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(R14_VARIANT)
R14_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(R14_VARIANT)
R14_INPUTS = $(LAYOUT_BUILD)/inputs/$(R14_NAME)
R14_NETLIST = $(BUILD)/synth/$(ECO_NAME)/dione_rop.v
R14_SLICE_FILES = $(SLICE_R14_VIEWS)/rop_slice.lef $(SLICE_R14_VIEWS)/rop_slice_slow.lib \
  $(SLICE_R14_VIEWS)/rop_slice_fast.lib $(SLICE_R14_VIEWS)/rop_slice.gds
R14_SPARES_VARIANT := r14s
R14_SPARES_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(R14_SPARES_VARIANT)
R14_SPARES_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(R14_SPARES_VARIANT)
R14_VIEWS = $(LAYOUT_BUILD)/views/$(R14_NAME)
R14_BACK_END = SLICE_LEF=$(SLICE_R14_VIEWS)/rop_slice.lef SLICE_SLOW_LIB=$(SLICE_R14_VIEWS)/rop_slice_slow.lib \
  SLICE_FAST_LIB=$(SLICE_R14_VIEWS)/rop_slice_fast.lib ADDITIONAL_GDS=$(SLICE_R14_VIEWS)/rop_slice.gds \
  CORNERS='slow fast' $(TOP_BACK_END_ARGS)

r14_flow = $(call layout_flow,dione_rop) $(R14_BACK_END) FLOW_VARIANT=$(1) \
  -o $(R14_RESULTS)/1_2_yosys.v -o $(R14_RESULTS)/1_2_yosys.sdc

# A new netlist, constraint, layout script or slice view clears every stage.
$(R14_INPUTS)/inputs.sha256: FORCE
	$(call stamp,$(R14_NETLIST) $(wildcard constraints/dione_rop.*) $(wildcard $(LAYOUT_DIR)/dione_rop/* \
	  $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/*) $(LAYOUT_TOOL_FILES) $(R14_SLICE_FILES),$(LAYOUT_THREADS))

$(R14_RESULTS)/1_2_yosys.v: $(R14_INPUTS)/inputs.sha256
	rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/dione_rop/$(R14_VARIANT))
	mkdir -p $(R14_RESULTS)
	{ sed 's/^/# /' $<; echo 'source $(abspath $(TOP_SDC))'; } > $(R14_RESULTS)/1_2_yosys.sdc
	cp $(R14_NETLIST) $@

$(R14_RESULTS)/5_2_route.odb: $(R14_RESULTS)/1_2_yosys.v
	$(call r14_flow,$(R14_VARIANT)) $@

# hold repair on the routed layout, one run for each mode, then fill
R14_HOLD_MARGIN ?= 5
# The flat reference, among every register of the die, lies 10 to 20 ps
# after the reference of a session with the slice models, on which the
# repair works, so setup keeps 10 ps more than in 1.3.
R14_SETUP_MARGIN ?= 40
R14_HOLD_CORNERS = slow typ fast
R14_HOLD = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  HOLD_THREADS=$(LAYOUT_THREADS) HOLD_MARGIN=$(R14_HOLD_MARGIN) SETUP_MARGIN=$(R14_SETUP_MARGIN) HOLD_CORNERS='$(R14_HOLD_CORNERS)' \
  HOLD_LIBS_slow='$(call view_libs,SS) $(SLICE_R14_VIEWS)/rop_slice_slow.lib' \
  HOLD_LIBS_typ='$(call view_libs,TT) $(SLICE_R14_VIEWS)/rop_slice_typ.lib' \
  HOLD_LIBS_fast='$(call view_libs,FF) $(SLICE_R14_VIEWS)/rop_slice_fast.lib'

# leakage recovery as in the slice, SLVT to LVT first and then LVT to RVT
R14_SWAP_SLACK ?= 80
R14_KEEP_SLACK ?= 50
R14_RECOVER_STEPS ?= SL:L L:R
R14_RECOVER = LAYOUT_DIR=$(LAYOUT_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RECOVER_THREADS=$(LAYOUT_THREADS) \
  RECOVER_LIBS_slow='$(call view_libs,SS) $(SLICE_R14_VIEWS)/rop_slice_slow.lib' \
  RECOVER_LIBS_fast='$(call view_libs,FF) $(SLICE_R14_VIEWS)/rop_slice_fast.lib' \
  RECOVER_SWAP_SLACK=$(R14_SWAP_SLACK) RECOVER_KEEP_SLACK=$(R14_KEEP_SLACK) RECOVER_STEPS='$(R14_RECOVER_STEPS)'

$(R14_RESULTS)/hold.sha256: FORCE
	$(call stamp,$(R14_RESULTS)/5_2_route.odb flow/hold/routed.tcl flow/power/recover.tcl $(LAYOUT_TOOL_FILES),\
	  $(R14_HOLD_MARGIN) $(R14_SETUP_MARGIN) $(R14_HOLD_CORNERS) $(R14_SWAP_SLACK) $(R14_KEEP_SLACK) $(R14_RECOVER_STEPS))

$(R14_RESULTS)/6_1_fill.odb: $(R14_RESULTS)/hold.sha256
	rm -f $(R14_RESULTS)/6_*
	$(R14_HOLD) HOLD_MODE=func HOLD_SDC=$(abspath constraints/dione_rop.func.sdc) HOLD_START_DB=$(R14_RESULTS)/5_2_route.odb \
	  HOLD_DB=$(R14_RESULTS)/5_4_hold_func.odb $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(R14_LOGS)/5_4_hold_func.log 2>&1 \
	  || { tail -30 $(R14_LOGS)/5_4_hold_func.log; exit 1; }
	$(R14_HOLD) HOLD_MODE=shift HOLD_SDC=$(abspath constraints/dione_rop.shift.sdc) HOLD_START_DB=$(R14_RESULTS)/5_4_hold_func.odb \
	  HOLD_DB=$(R14_RESULTS)/5_4_hold_shift.odb HOLD_FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/hold/routed.tcl \
	  > $(R14_LOGS)/5_4_hold_shift.log 2>&1 || { tail -30 $(R14_LOGS)/5_4_hold_shift.log; exit 1; }
	$(R14_RECOVER) RECOVER_SDC=$(abspath constraints/dione_rop.func.sdc) RECOVER_START_DB=$(R14_RESULTS)/5_4_hold_shift.odb \
	  RECOVER_DB=$@.new $(OPENROAD_EXE) -exit flow/power/recover.tcl > $(R14_LOGS)/5_5_recover.log 2>&1 \
	  || { tail -30 $(R14_LOGS)/5_5_recover.log; exit 1; }
	cp $(R14_RESULTS)/5_1_grt.sdc $(R14_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	grep -h '^hold:' $(R14_LOGS)/5_4_hold_func.log $(R14_LOGS)/5_4_hold_shift.log
	grep -h '^recover:' $(R14_LOGS)/5_5_recover.log

$(R14_RESULTS)/6_final.odb: $(R14_RESULTS)/6_1_fill.odb
	$(call r14_flow,$(R14_VARIANT)) do-6_report do-gds

# the spares of 1.3, by the same stage
$(R14_SPARES_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(R14_RESULTS)/6_final.odb $(R14_RESULTS)/6_1_fill.sdc $(R14_NETLIST) \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(R14_SPARES_RESULTS)/6_1_fill.odb: $(R14_SPARES_RESULTS)/inputs.sha256
	$(call spares_insert,dione_rop,$(R14_RESULTS),$(R14_SPARES_RESULTS),$(R14_SPARES_LOGS),$(R14_NETLIST),M7,M6)

$(R14_SPARES_RESULTS)/6_final.odb: $(R14_SPARES_RESULTS)/6_1_fill.odb
	$(call r14_flow,$(R14_SPARES_VARIANT)) do-6_report do-gds

r14-route: slice-r14-views eco-sources synth-eco
	$(MAKE) --no-print-directory $(R14_RESULTS)/5_2_route.odb

r14-views: r14-route
	$(MAKE) --no-print-directory $(R14_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(R14_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(R14_VIEWS)
	LAYOUT_DB=$(R14_SPARES_RESULTS)/6_final.odb LAYOUT_DEF=$(R14_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(R14_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(R14_VIEWS)/export_def.log; exit 1; }
	cp $(R14_SPARES_RESULTS)/6_final.gds $(R14_VIEWS)/dione_rop.gds
	cp $(R14_SPARES_RESULTS)/6_final.v $(R14_VIEWS)/dione_rop.v
	cp $(R14_SPARES_RESULTS)/spares.txt $(R14_VIEWS)/

# rules reports and the project's own checks on both levels of 1.4
r14-final-rules: r14-views
	RULES_DESIGN=$(R14_SPARES_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(R14_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

# The skew target of 1.4 is 90 ps, with margin to the limit of 100.
R14_MAX_SKEW = 90

R14_CHECKS = CHECKS_BUILD=$(BUILD)/checks-1.4 CHECK_NETLIST_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(R14_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(R14_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(R14_SPARES_RESULTS)/6_final.spef \
  CHECK_SCAN_REPORT_rop_slice=$(LAYOUT_BUILD)/reports/asap7/rop_slice/$(SLICE_R14_VARIANT)/scan_chains.txt \
  CHECK_SCAN_REPORT_dione_rop=$(LAYOUT_BUILD)/reports/asap7/dione_rop/$(R14_VARIANT)/scan_chains.txt \
  CHECK_MAX_SKEW=$(R14_MAX_SKEW) \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.sv))'

r14-checks: eco-sources
	$(MAKE) --no-print-directory -k checks $(R14_CHECKS)
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=rop_slice SPARES_DEF_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.def
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=dione_rop SPARES_DEF_dione_rop=$(R14_VIEWS)/dione_rop.def \
	  SPARES_LEFS_dione_rop='$(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF) $(SLICE_R14_VIEWS)/rop_slice.lef'
	$(MAKE) --no-print-directory bumps-check BUMPS_DEF=$(R14_VIEWS)/dione_rop.def
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=rop_slice HOLD_COUNT_DEF=$(SLICE_R14_VIEWS)/rop_slice.def \
	  HOLD_COUNT_LIMIT=400
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=dione_rop HOLD_COUNT_DEF=$(R14_VIEWS)/dione_rop.def \
	  HOLD_COUNT_LIMIT=1500

# hand-off views of release 1.4
R14_HANDOFF_OUT ?= $(BUILD)/handoff-1.4

r14-handoff: r14-views
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(R14_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_R14_SPARES_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_R14_VIEWS) HANDOFF_TOP_RESULTS=$(R14_SPARES_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.4/scan \
	  HANDOFF_SDC_FORM=port
	$(call spare_list,$(SLICE_R14_SPARES_RESULTS)/spares.txt,$(R14_HANDOFF_OUT)/rop_slice/rop_slice.spares.txt)
	$(call spare_list,$(R14_SPARES_RESULTS)/spares.txt,$(R14_HANDOFF_OUT)/dione_rop/dione_rop.spares.txt)
	@wc -l $(R14_HANDOFF_OUT)/*/*.spares.txt

.PHONY: r14-route r14-views r14-final-rules r14-checks r14-handoff

# model against flat on the ports of the slice, with the port form of the top's constraints
r14-handoff-compare: r14-handoff
	$(MAKE) --no-print-directory handoff-compare HANDOFF_OUT=$(R14_HANDOFF_OUT) HANDOFF_SLICE_VIEWS=$(SLICE_R14_VIEWS) \
	  HANDOFF_SLICE_RESULTS=$(SLICE_R14_SPARES_RESULTS) HANDOFF_TOP_RESULTS=$(R14_SPARES_RESULTS) HANDOFF_SDC_FORM=port

.PHONY: r14-handoff-compare

# figures of 1.4 against the 1.2 slice and the 1.3 top, from the whole runs of make signoff
r14-table:
	python3 scripts/release_table.py \
	  --run '1.2 slice' $(SIGNOFF_OUT)/$(SLICE_ECO2_NAME)/report.json $(SLICE_ECO2_VIEWS)/rop_slice.def \
	  --run '1.4 slice' $(SIGNOFF_OUT)/$(SLICE_R14_NAME)/report.json $(SLICE_R14_VIEWS)/rop_slice.def \
	  --run '1.3 top' $(SIGNOFF_OUT)/$(R13_NAME)/report.json $(R13_VIEWS)/dione_rop.def \
	  --run '1.4 top' $(SIGNOFF_OUT)/$(R14_NAME)/report.json $(R14_VIEWS)/dione_rop.def > $(BUILD)/r14-table.rst
	cat $(BUILD)/r14-table.rst

.PHONY: r14-table
