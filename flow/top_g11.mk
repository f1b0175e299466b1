# Release 1.5: the top of 1.4 laid out again at the 909 ps gpu_clk of the
# 1.1 GHz grade, on the slice of 1.5 and from the same netlist.
G11_NAME := dione_rop-g11
G11_VARIANT := g11
G11_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(G11_VARIANT)
G11_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(G11_VARIANT)
G11_INPUTS = $(LAYOUT_BUILD)/inputs/$(G11_NAME)
G11_NETLIST = $(BUILD)/synth/$(ECO_NAME)/dione_rop.v
G11_SLICE_FILES = $(SLICE_G11_VIEWS)/rop_slice.lef $(SLICE_G11_VIEWS)/rop_slice_slow.lib \
  $(SLICE_G11_VIEWS)/rop_slice_fast.lib $(SLICE_G11_VIEWS)/rop_slice.gds
G11_SPARES_VARIANT := g11s
G11_SPARES_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(G11_SPARES_VARIANT)
G11_SPARES_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(G11_SPARES_VARIANT)
G11_VIEWS = $(LAYOUT_BUILD)/views/$(G11_NAME)
G11_BACK_END = SLICE_LEF=$(SLICE_G11_VIEWS)/rop_slice.lef SLICE_SLOW_LIB=$(SLICE_G11_VIEWS)/rop_slice_slow.lib \
  SLICE_FAST_LIB=$(SLICE_G11_VIEWS)/rop_slice_fast.lib ADDITIONAL_GDS=$(SLICE_G11_VIEWS)/rop_slice.gds \
  CORNERS='slow fast' $(TOP_BACK_END_ARGS)

g11_flow = GPU_PERIOD_PS=$(G11_PERIOD_PS) $(call layout_flow,dione_rop) $(G11_BACK_END) FLOW_VARIANT=$(1) \
  -o $(G11_RESULTS)/1_2_yosys.v -o $(G11_RESULTS)/1_2_yosys.sdc

# A new netlist, constraint, layout script or slice view clears every stage.
$(G11_INPUTS)/inputs.sha256: FORCE
	$(call stamp,$(G11_NETLIST) $(wildcard constraints/dione_rop.*) $(wildcard $(LAYOUT_DIR)/dione_rop/* \
	  $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/*) $(LAYOUT_TOOL_FILES) $(G11_SLICE_FILES),$(LAYOUT_THREADS) $(G11_PERIOD_PS))

$(G11_RESULTS)/1_2_yosys.v: $(G11_INPUTS)/inputs.sha256
	rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/dione_rop/$(G11_VARIANT))
	mkdir -p $(G11_RESULTS)
	{ sed 's/^/# /' $<; echo 'source $(abspath $(TOP_SDC))'; } > $(G11_RESULTS)/1_2_yosys.sdc
	cp $(G11_NETLIST) $@

$(G11_RESULTS)/5_2_route.odb: $(G11_RESULTS)/1_2_yosys.v
	$(call g11_flow,$(G11_VARIANT)) $@

# hold repair on the routed layout, one run for each mode, then fill
G11_HOLD_MARGIN ?= 5
# setup margin of 1.4, for the flat reference that lies after the models' one
G11_SETUP_MARGIN ?= 40
G11_HOLD_CORNERS = slow typ fast
G11_AREA_PER_PERIOD = 10
# Hold buffers of the tree and global route whose paths keep 10 ps at every
# corner of the routed extraction without them are taken out before the
# routed repair: global route padded for arrivals that its own balance and
# routing then moved, and on run M 1,780 of 2,508 hold buffers lay on paths
# with 40 ps or more at FF (runs/g11.rst, run P).
G11_TRIM_KEEP ?= 10
G11_HOLD = GPU_PERIOD_PS=$(G11_PERIOD_PS) REPAIR_AREA_PER_PERIOD=$(G11_AREA_PER_PERIOD) HOLD_TRIM_KEEP=$(G11_TRIM_KEEP) LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  HOLD_THREADS=$(LAYOUT_THREADS) HOLD_MARGIN=$(G11_HOLD_MARGIN) SETUP_MARGIN=$(G11_SETUP_MARGIN) HOLD_CORNERS='$(G11_HOLD_CORNERS)' \
  HOLD_LIBS_slow='$(call view_libs,SS) $(SLICE_G11_VIEWS)/rop_slice_slow.lib' \
  HOLD_LIBS_typ='$(call view_libs,TT) $(SLICE_G11_VIEWS)/rop_slice_typ.lib' \
  HOLD_LIBS_fast='$(call view_libs,FF) $(SLICE_G11_VIEWS)/rop_slice_fast.lib'

# leakage recovery as in the slice, SLVT to LVT first and then LVT to RVT
G11_SWAP_SLACK ?= 80
G11_KEEP_SLACK ?= 50
G11_RECOVER_STEPS ?= SL:L L:R
G11_RECOVER = GPU_PERIOD_PS=$(G11_PERIOD_PS) LAYOUT_DIR=$(LAYOUT_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RECOVER_THREADS=$(LAYOUT_THREADS) \
  RECOVER_LIBS_slow='$(call view_libs,SS) $(SLICE_G11_VIEWS)/rop_slice_slow.lib' \
  RECOVER_LIBS_fast='$(call view_libs,FF) $(SLICE_G11_VIEWS)/rop_slice_fast.lib' \
  RECOVER_SWAP_SLACK=$(G11_SWAP_SLACK) RECOVER_KEEP_SLACK=$(G11_KEEP_SLACK) RECOVER_STEPS='$(G11_RECOVER_STEPS)'

$(G11_RESULTS)/hold.sha256: FORCE
	$(call stamp,$(G11_RESULTS)/5_2_route.odb flow/hold/routed.tcl flow/power/recover.tcl $(LAYOUT_TOOL_FILES),\
	  $(G11_HOLD_MARGIN) $(G11_SETUP_MARGIN) $(G11_HOLD_CORNERS) $(G11_AREA_PER_PERIOD) $(G11_TRIM_KEEP) $(G11_SWAP_SLACK) $(G11_KEEP_SLACK) $(G11_RECOVER_STEPS))

$(G11_RESULTS)/6_1_fill.odb: $(G11_RESULTS)/hold.sha256
	rm -f $(G11_RESULTS)/6_*
	$(G11_HOLD) HOLD_MODE=func HOLD_SDC=$(abspath constraints/dione_rop.func.sdc) HOLD_START_DB=$(G11_RESULTS)/5_2_route.odb \
	  HOLD_DB=$(G11_RESULTS)/5_4_hold_func.odb $(OPENROAD_EXE) -exit flow/hold/routed.tcl > $(G11_LOGS)/5_4_hold_func.log 2>&1 \
	  || { tail -30 $(G11_LOGS)/5_4_hold_func.log; exit 1; }
	$(G11_HOLD) HOLD_MODE=shift HOLD_SDC=$(abspath constraints/dione_rop.shift.sdc) HOLD_START_DB=$(G11_RESULTS)/5_4_hold_func.odb \
	  HOLD_DB=$(G11_RESULTS)/5_4_hold_shift.odb HOLD_FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/hold/routed.tcl \
	  > $(G11_LOGS)/5_4_hold_shift.log 2>&1 || { tail -30 $(G11_LOGS)/5_4_hold_shift.log; exit 1; }
	$(G11_RECOVER) RECOVER_SDC=$(abspath constraints/dione_rop.func.sdc) RECOVER_START_DB=$(G11_RESULTS)/5_4_hold_shift.odb \
	  RECOVER_DB=$@.new $(OPENROAD_EXE) -exit flow/power/recover.tcl > $(G11_LOGS)/5_5_recover.log 2>&1 \
	  || { tail -30 $(G11_LOGS)/5_5_recover.log; exit 1; }
	cp $(G11_RESULTS)/5_1_grt.sdc $(G11_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	grep -h '^hold:' $(G11_LOGS)/5_4_hold_func.log $(G11_LOGS)/5_4_hold_shift.log
	grep -h '^recover:' $(G11_LOGS)/5_5_recover.log

$(G11_RESULTS)/6_final.odb: $(G11_RESULTS)/6_1_fill.odb
	$(call g11_flow,$(G11_VARIANT)) do-6_report do-gds

# the spares of 1.3, by the same stage
$(G11_SPARES_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(G11_RESULTS)/6_final.odb $(G11_RESULTS)/6_1_fill.sdc $(G11_NETLIST) \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(G11_SPARES_RESULTS)/6_1_fill.odb: $(G11_SPARES_RESULTS)/inputs.sha256
	$(call spares_insert,dione_rop,$(G11_RESULTS),$(G11_SPARES_RESULTS),$(G11_SPARES_LOGS),$(G11_NETLIST),M7,M6)

$(G11_SPARES_RESULTS)/6_final.odb: $(G11_SPARES_RESULTS)/6_1_fill.odb
	$(call g11_flow,$(G11_SPARES_VARIANT)) do-6_report do-gds

g11-route: slice-g11-views eco-sources synth-eco
	$(MAKE) --no-print-directory $(G11_RESULTS)/5_2_route.odb

# to global route only, where each change of the grade's flow is judged first
g11-grt: slice-g11-views eco-sources synth-eco
	$(MAKE) --no-print-directory $(G11_RESULTS)/1_2_yosys.v
	$(call g11_flow,$(G11_VARIANT)) $(G11_RESULTS)/5_1_grt.odb

g11-views: g11-route
	$(MAKE) --no-print-directory $(G11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(G11_SPARES_RESULTS)/6_final.odb
	@mkdir -p $(G11_VIEWS)
	LAYOUT_DB=$(G11_SPARES_RESULTS)/6_final.odb LAYOUT_DEF=$(G11_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(G11_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(G11_VIEWS)/export_def.log; exit 1; }
	cp $(G11_SPARES_RESULTS)/6_final.gds $(G11_VIEWS)/dione_rop.gds
	cp $(G11_SPARES_RESULTS)/6_final.v $(G11_VIEWS)/dione_rop.v
	cp $(G11_SPARES_RESULTS)/spares.txt $(G11_VIEWS)/

# rules reports and the project's own checks on both levels of 1.5
g11-final-rules: g11-views
	RULES_DESIGN=$(G11_SPARES_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(G11_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

# The skew target of 1.5 is 90 ps, with margin to the limit of 100.
G11_MAX_SKEW = 90

G11_CHECKS = $(SLICE_G11_GRADE) CHECKS_BUILD=$(BUILD)/checks-1.5 CHECK_NETLIST_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(G11_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(G11_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(G11_SPARES_RESULTS)/6_final.spef \
  CHECK_SCAN_REPORT_rop_slice=$(LAYOUT_BUILD)/reports/asap7/rop_slice/$(SLICE_G11_VARIANT)/scan_chains.txt \
  CHECK_SCAN_REPORT_dione_rop=$(LAYOUT_BUILD)/reports/asap7/dione_rop/$(G11_VARIANT)/scan_chains.txt \
  CHECK_MAX_SKEW=$(G11_MAX_SKEW) \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.sv))'

# Each check runs though an earlier one failed, and the target fails at the end
# if any did, so that one failure does not hide the others.
g11-checks: eco-sources
	@failed=0; \
	$(MAKE) --no-print-directory -k checks $(G11_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=rop_slice SPARES_DEF_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.def || failed=1; \
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=dione_rop SPARES_DEF_dione_rop=$(G11_VIEWS)/dione_rop.def \
	    SPARES_LEFS_dione_rop='$(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF) $(SLICE_G11_VIEWS)/rop_slice.lef' || failed=1; \
	$(MAKE) --no-print-directory bumps-check BUMPS_DEF=$(G11_VIEWS)/dione_rop.def || failed=1; \
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=rop_slice HOLD_COUNT_DEF=$(SLICE_G11_VIEWS)/rop_slice.def \
	    HOLD_COUNT_LIMIT=400 || failed=1; \
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=dione_rop HOLD_COUNT_DEF=$(G11_VIEWS)/dione_rop.def \
	    HOLD_COUNT_LIMIT=1500 || failed=1; \
	test $$failed -eq 0

# hand-off views of release 1.5
G11_HANDOFF_OUT ?= $(BUILD)/handoff-1.5

g11-handoff: g11-views
	$(MAKE) --no-print-directory handoff-views $(SLICE_G11_GRADE) HANDOFF_OUT=$(G11_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_G11_SPARES_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_G11_VIEWS) HANDOFF_TOP_RESULTS=$(G11_SPARES_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.5/scan \
	  HANDOFF_SDC_FORM=port
	$(call spare_list,$(SLICE_G11_SPARES_RESULTS)/spares.txt,$(G11_HANDOFF_OUT)/rop_slice/rop_slice.spares.txt)
	$(call spare_list,$(G11_SPARES_RESULTS)/spares.txt,$(G11_HANDOFF_OUT)/dione_rop/dione_rop.spares.txt)
	@wc -l $(G11_HANDOFF_OUT)/*/*.spares.txt

.PHONY: g11-grt g11-route g11-views g11-final-rules g11-checks g11-handoff


# figures of 1.5 against 1.4, from the whole runs of make signoff
g11-table:
	python3 scripts/release_table.py --grade \
	  --run '1.4 slice' $(SIGNOFF_OUT)/$(SLICE_R14_NAME)/report.json $(SLICE_R14_VIEWS)/rop_slice.def \
	  --run '1.5 slice' $(SIGNOFF_OUT)/$(SLICE_G11_NAME)/report.json $(SLICE_G11_VIEWS)/rop_slice.def \
	  --run '1.4 top' $(SIGNOFF_OUT)/$(R14_NAME)/report.json $(R14_VIEWS)/dione_rop.def \
	  --run '1.5 top' $(SIGNOFF_OUT)/$(G11_NAME)/report.json $(G11_VIEWS)/dione_rop.def > $(BUILD)/g11-table.rst
	cat $(BUILD)/g11-table.rst

.PHONY: g11-table
