# Release 1.6: ECO 3 on the routed top of 1.4. The RTL and testbench of 1.1
# with the patches of ECO 3, in a copy under the build folder.
ECO3_NAME := dione_rop-eco3
ECO3_DESIGN := eco/$(ECO3_NAME).json
ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl-eco3.patch eco/tb-eco3.patch

$(ECO3_SRC)/inputs.sha256: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO3_PATCHES),)

$(ECO3_SRC)/patched: $(ECO3_SRC)/inputs.sha256
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the new runs on the RTL of 1.1, where each must fail
ECO3_BEFORE := $(ECO3_BUILD)/before
ECO3_BEFORE_PATCHES := eco/rtl.patch eco/tb.patch eco/tb-eco3.patch

$(ECO3_BEFORE)/inputs.sha256: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO3_BEFORE_PATCHES),)

$(ECO3_BEFORE)/patched: $(ECO3_BEFORE)/inputs.sha256
	rm -rf $(ECO3_BEFORE)/rtl $(ECO3_BEFORE)/tb
	cp -r rtl tb $(ECO3_BEFORE)/
	for patch in $(ECO3_BEFORE_PATCHES); do patch -d $(ECO3_BEFORE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco3-sources: $(ECO3_SRC)/patched $(ECO3_BEFORE)/patched

ECO3_BEFORE_OUT = $(BUILD)/sim/eco3-before

eco3-before-bench: eco3-sources
	rm -rf $(ECO3_BEFORE_OUT)
	mkdir -p $(ECO3_BEFORE_OUT)
	$(MAKE) --no-print-directory sim SIM_DESIGN=eco/$(ECO3_NAME)-before.json SIM_CONFIG=signoff/$(ECO_NAME).toml \
	  SIM_OUT=$(ECO3_BEFORE_OUT) > $(ECO3_BEFORE_OUT).log 2>&1; status=$$?; cat $(ECO3_BEFORE_OUT).log; \
	  test $$status -ne 0 || { echo "eco3 before: every run passed on the RTL of 1.1"; exit 1; }
	@for run in $$(python3 -c 'import json, sys; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' eco/$(ECO3_NAME)-before.json); do \
	  grep -q "BENCH FAIL" $(ECO3_BEFORE_OUT)/$$run.log || { echo "eco3 before: $$run has no BENCH FAIL line"; exit 1; }; \
	  grep -h "BENCH FAIL" $(ECO3_BEFORE_OUT)/$$run.log | head -2; done
	@echo "eco3 before: every new run fails on the RTL of 1.1"

$(BUILD)/synth/$(ECO3_NAME)/inputs.sha256: $(ECO3_SRC)/patched

$(eval $(call synth_level,$(ECO3_NAME),gpu_rst_n fab_rst_n,rop_slice,,$(ECO3_DESIGN),dione_rop))
synth-eco3: $(BUILD)/synth/$(ECO3_NAME)/dione_rop.v

.PHONY: eco3-sources eco3-before-bench synth-eco3

# The functional patch is written by hand against the netlist of 1.1, from
# which 1.4 was laid out, because a new synthesis maps unrelated logic anew.
# The sign-off configuration proves the result equal to the patched RTL.
ECO3_EDITS := eco/eco3-edits.txt

# The ECO on the routed top of 1.4, with its spares. New registers take the
# clock net of a register of the same clock in cfg_cdc, and a new register
# that scan reaches joins that register's chain just ahead of it.
ECO3_VARIANT := eco3
ECO3_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(ECO3_VARIANT)
ECO3_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(ECO3_VARIANT)
ECO3_REPORTS = $(LAYOUT_BUILD)/reports/asap7/dione_rop/$(ECO3_VARIANT)
ECO3_VIEWS = $(LAYOUT_BUILD)/views/$(ECO3_NAME)
ECO3_CLOCK_TWINS = gpu_clk u_cfg_cdc.config_ack$$_SDFF_PP1_
ECO3_SCAN_REPORT = $(LAYOUT_BUILD)/reports/asap7/dione_rop/$(R14_VARIANT)/scan_chains.txt

$(ECO3_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(R14_SPARES_RESULTS)/6_final.odb $(R14_SPARES_RESULTS)/6_1_fill.sdc $(ECO3_EDITS) \
	  $(ECO3_SCAN_REPORT) flow/eco/apply.tcl flow/rules/padding.tcl, \
	  $(LAYOUT_THREADS) $(ECO_ROOM_UM) $(ECO3_CLOCK_TWINS) $(SCAN_EXCLUDE_dione_rop))

SCAN_EXCLUDE_dione_rop = *_sync.*

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO3_RESULTS)/inputs.sha256
	rm -rf $(ECO3_RESULTS)/6_* $(ECO3_LOGS) $(ECO3_REPORTS)
	mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS)
	ECO_START_DB=$(R14_SPARES_RESULTS)/6_final.odb ECO_EDITS=$(ECO3_EDITS) ECO_DB=$@.new ECO_PREFIX=$(ECO3_VARIANT) \
	ECO_REPORT=$(ECO3_RESULTS)/eco_changes.txt ECO_DRC_REPORT=$(ECO3_RESULTS)/eco_route_drc.rpt ECO_ROOM_UM=$(ECO_ROOM_UM) \
	ECO_CLOCK_TWINS='$(ECO3_CLOCK_TWINS)' ECO_SCAN_EXCLUDE='$(SCAN_EXCLUDE_dione_rop)' \
	ECO_SCAN_REPORT=$(ECO3_SCAN_REPORT) ECO_NEW_SCAN_REPORT=$(ECO3_REPORTS)/scan_chains.txt \
	ECO_THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/eco/apply.tcl > $(ECO3_LOGS)/eco_apply.log 2>&1 \
	  || { tail -30 $(ECO3_LOGS)/eco_apply.log; exit 1; }
	cp $(R14_SPARES_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	tail -1 $(ECO3_RESULTS)/eco_changes.txt

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/6_1_fill.odb
	$(call r14_flow,$(ECO3_VARIANT)) do-6_report do-gds

eco3-layout: r14-views
	$(MAKE) --no-print-directory $(ECO3_RESULTS)/6_final.odb

eco3-views: eco3-layout
	@mkdir -p $(ECO3_VIEWS)
	LAYOUT_DB=$(ECO3_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO3_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(ECO3_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(ECO3_VIEWS)/export_def.log; exit 1; }
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_VIEWS)/dione_rop.gds
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_VIEWS)/dione_rop.v
	cp $(ECO3_RESULTS)/eco_changes.txt $(ECO3_VIEWS)/

.PHONY: eco3-layout eco3-views

# rules reports and the project's own checks on the ECO layout, with the slice of 1.4
eco3-final-rules: eco3-layout
	RULES_DESIGN=$(ECO3_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(ECO3_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

ECO3_CHECKS = CHECKS_BUILD=$(BUILD)/checks-1.6 CHECK_NETLIST_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_R14_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(ECO3_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(ECO3_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(ECO3_RESULTS)/6_final.spef \
  CHECK_SCAN_REPORT_rop_slice=$(LAYOUT_BUILD)/reports/asap7/rop_slice/$(SLICE_R14_VARIANT)/scan_chains.txt \
  CHECK_SCAN_REPORT_dione_rop=$(ECO3_REPORTS)/scan_chains.txt \
  CHECK_MAX_SKEW=$(R14_MAX_SKEW) \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO3_SRC)/,$(wildcard rtl/top/*.sv))'

# Each check runs though an earlier one failed, and the target fails at the end
# if any did, so that one failure does not hide the others.
eco3-checks: $(ECO3_SRC)/patched
	@failed=0; \
	$(MAKE) --no-print-directory -k checks $(ECO3_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=dione_rop SPARES_DEF_dione_rop=$(ECO3_VIEWS)/dione_rop.def \
	    SPARES_LEFS_dione_rop='$(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF) $(SLICE_R14_VIEWS)/rop_slice.lef' || failed=1; \
	$(MAKE) --no-print-directory bumps-check BUMPS_DEF=$(ECO3_VIEWS)/dione_rop.def || failed=1; \
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=dione_rop HOLD_COUNT_DEF=$(ECO3_VIEWS)/dione_rop.def \
	    HOLD_COUNT_LIMIT=1500 || failed=1; \
	test $$failed -eq 0

.PHONY: eco3-final-rules eco3-checks

# hand-off views of release 1.6: the ECO top beside the slice of 1.4
ECO3_HANDOFF_OUT ?= $(BUILD)/handoff-1.6

eco3-handoff: eco3-views
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(ECO3_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_R14_SPARES_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_R14_VIEWS) HANDOFF_TOP_RESULTS=$(ECO3_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.6/scan \
	  HANDOFF_SDC_FORM=port

.PHONY: eco3-handoff

# The same patch on the routed top of the 1.1 GHz grade (1.5), which was laid
# out from the same netlist of 1.1; it was release 1.7, which is withdrawn.
# Its repair rebuilt the gate that gives the next state of bin_tile_ready, so
# that gate has its own lines. These rules stay outside make signoff, make
# handoff and CI; make signoff and CI last ran them at 10da9c0.
G11_ECO3_EDITS := eco/eco3-g11-edits.txt
G11_ECO3_NAME := dione_rop-g11-eco3
G11_ECO3_VARIANT := g11e3
G11_ECO3_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(G11_ECO3_VARIANT)
G11_ECO3_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(G11_ECO3_VARIANT)
G11_ECO3_REPORTS = $(LAYOUT_BUILD)/reports/asap7/dione_rop/$(G11_ECO3_VARIANT)
G11_ECO3_VIEWS = $(LAYOUT_BUILD)/views/$(G11_ECO3_NAME)
G11_ECO3_SCAN_REPORT = $(LAYOUT_BUILD)/reports/asap7/dione_rop/$(G11_VARIANT)/scan_chains.txt

$(G11_ECO3_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(G11_SPARES_RESULTS)/6_final.odb $(G11_SPARES_RESULTS)/6_1_fill.sdc $(G11_ECO3_EDITS) \
	  $(G11_ECO3_SCAN_REPORT) flow/eco/apply.tcl flow/rules/padding.tcl, \
	  $(LAYOUT_THREADS) $(ECO_ROOM_UM) $(ECO3_CLOCK_TWINS) $(SCAN_EXCLUDE_dione_rop))

$(G11_ECO3_RESULTS)/6_1_fill.odb: $(G11_ECO3_RESULTS)/inputs.sha256
	rm -rf $(G11_ECO3_RESULTS)/6_* $(G11_ECO3_LOGS) $(G11_ECO3_REPORTS)
	mkdir -p $(G11_ECO3_LOGS) $(G11_ECO3_REPORTS)
	ECO_START_DB=$(G11_SPARES_RESULTS)/6_final.odb ECO_EDITS=$(G11_ECO3_EDITS) ECO_DB=$@.new ECO_PREFIX=$(ECO3_VARIANT) \
	ECO_REPORT=$(G11_ECO3_RESULTS)/eco_changes.txt ECO_DRC_REPORT=$(G11_ECO3_RESULTS)/eco_route_drc.rpt ECO_ROOM_UM=$(ECO_ROOM_UM) \
	ECO_CLOCK_TWINS='$(ECO3_CLOCK_TWINS)' ECO_SCAN_EXCLUDE='$(SCAN_EXCLUDE_dione_rop)' \
	ECO_SCAN_REPORT=$(G11_ECO3_SCAN_REPORT) ECO_NEW_SCAN_REPORT=$(G11_ECO3_REPORTS)/scan_chains.txt \
	ECO_THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/eco/apply.tcl > $(G11_ECO3_LOGS)/eco_apply.log 2>&1 \
	  || { tail -30 $(G11_ECO3_LOGS)/eco_apply.log; exit 1; }
	cp $(G11_SPARES_RESULTS)/6_1_fill.sdc $(G11_ECO3_RESULTS)/6_1_fill.sdc
	mv $@.new $@
	tail -1 $(G11_ECO3_RESULTS)/eco_changes.txt

$(G11_ECO3_RESULTS)/6_final.odb: $(G11_ECO3_RESULTS)/6_1_fill.odb
	$(call g11_flow,$(G11_ECO3_VARIANT)) do-6_report do-gds

g11-eco3-layout: g11-views
	$(MAKE) --no-print-directory $(G11_ECO3_RESULTS)/6_final.odb

g11-eco3-views: g11-eco3-layout
	@mkdir -p $(G11_ECO3_VIEWS)
	LAYOUT_DB=$(G11_ECO3_RESULTS)/6_final.odb LAYOUT_DEF=$(G11_ECO3_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(G11_ECO3_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(G11_ECO3_VIEWS)/export_def.log; exit 1; }
	cp $(G11_ECO3_RESULTS)/6_final.gds $(G11_ECO3_VIEWS)/dione_rop.gds
	cp $(G11_ECO3_RESULTS)/6_final.v $(G11_ECO3_VIEWS)/dione_rop.v
	cp $(G11_ECO3_RESULTS)/eco_changes.txt $(G11_ECO3_VIEWS)/

g11-eco3-final-rules: g11-eco3-layout
	RULES_DESIGN=$(G11_ECO3_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(G11_ECO3_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

G11_ECO3_CHECKS = $(SLICE_G11_GRADE) CHECKS_BUILD=$(BUILD)/checks-1.7 CHECK_NETLIST_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_G11_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(G11_ECO3_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(G11_ECO3_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(G11_ECO3_RESULTS)/6_final.spef \
  CHECK_SCAN_REPORT_rop_slice=$(LAYOUT_BUILD)/reports/asap7/rop_slice/$(SLICE_G11_VARIANT)/scan_chains.txt \
  CHECK_SCAN_REPORT_dione_rop=$(G11_ECO3_REPORTS)/scan_chains.txt \
  CHECK_MAX_SKEW=$(G11_MAX_SKEW) \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO3_SRC)/,$(wildcard rtl/top/*.sv))'

g11-eco3-checks: $(ECO3_SRC)/patched
	@failed=0; \
	$(MAKE) --no-print-directory -k checks $(G11_ECO3_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory spares-check SPARES_LEVEL=dione_rop SPARES_DEF_dione_rop=$(G11_ECO3_VIEWS)/dione_rop.def \
	    SPARES_LEFS_dione_rop='$(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF) $(SLICE_G11_VIEWS)/rop_slice.lef' || failed=1; \
	$(MAKE) --no-print-directory bumps-check BUMPS_DEF=$(G11_ECO3_VIEWS)/dione_rop.def || failed=1; \
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_LEVEL=dione_rop HOLD_COUNT_DEF=$(G11_ECO3_VIEWS)/dione_rop.def \
	    HOLD_COUNT_LIMIT=1500 || failed=1; \
	test $$failed -eq 0

.PHONY: g11-eco3-layout g11-eco3-views g11-eco3-final-rules g11-eco3-checks

# hand-off views of the withdrawn release 1.7, with the spares of 1.5, which the ECO leaves in place
G11_ECO3_HANDOFF_OUT ?= $(BUILD)/handoff-1.7

g11-eco3-handoff: g11-eco3-views
	$(MAKE) --no-print-directory handoff-views $(SLICE_G11_GRADE) HANDOFF_OUT=$(G11_ECO3_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_G11_SPARES_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_G11_VIEWS) HANDOFF_TOP_RESULTS=$(G11_ECO3_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.7/scan \
	  HANDOFF_SDC_FORM=port
	$(call spare_list,$(SLICE_G11_SPARES_RESULTS)/spares.txt,$(G11_ECO3_HANDOFF_OUT)/rop_slice/rop_slice.spares.txt)
	$(call spare_list,$(G11_SPARES_RESULTS)/spares.txt,$(G11_ECO3_HANDOFF_OUT)/dione_rop/dione_rop.spares.txt)
	@wc -l $(G11_ECO3_HANDOFF_OUT)/*/*.spares.txt

.PHONY: g11-eco3-handoff

# The port budgets' reference register on the flat design of the 1.5 top and of
# the same top with ECO 3, at SS in the functional mode, with the reference of
# each named in both (runs/eco3.rst, the flat setup of the withdrawn 1.7).
G11_ECO3_REFERENCES = u_slice5/u_encoder.u_hold_slots.g_slot[1].g_quad[0].stored[91]\#_SDFF_PP0_/CLK \
  u_write_packer.beat_data[114]\#_SDFFE_PP0P_/CLK

g11-eco3-reference: $(ECO3_SRC)/patched
	$(MAKE) --no-print-directory reference-pin-run $(G11_CHECKS) REFERENCE_PINS='$(G11_ECO3_REFERENCES)'
	$(MAKE) --no-print-directory reference-pin-run $(G11_ECO3_CHECKS) REFERENCE_PINS='$(G11_ECO3_REFERENCES)'

reference-pin-run:
	@mkdir -p $(CHECKS_BUILD)/flat
	@echo "reference pin of $(CHECK_NETLIST_dione_rop):"
	@$(call check_flat,scripts/reference_pin.tcl,slow,func,$(CHECKS_BUILD)/flat/reference_pin.log) \
	  || { tail -5 $(CHECKS_BUILD)/flat/reference_pin.log; exit 1; }
	@grep -E '^(gpu_clk|nearest|chosen|named|reference)' $(CHECKS_BUILD)/flat/reference_pin.log

.PHONY: g11-eco3-reference reference-pin-run
