# Release 1.2: spare-cell groups on the routed slice of 1.0 and the routed
# top of 1.1, with every existing cell, wire and pin kept. The top's GDS
# takes the slice of 1.2.
SPARES_VARIANT := eco2
SPARES_PLAN := flow/spares/plan.txt
SPARES_SPREAD_UM ?= 2.5
SPARES_MARGIN_UM ?= 1
SPARES_OFFSETS ?= 4
SPARES_BIN_UM_rop_slice = 1
SPARES_BIN_UM_dione_rop = 2
SPARES_ROOM_UM ?= 5
SPARES_ROOM_ROWS ?= 6
SPARES_ROOM_FACTOR ?= 4
SPARES_SCRIPTS = $(SPARES_PLAN) flow/spares/insert.tcl flow/rules/padding.tcl
SPARES_SETTINGS = $(LAYOUT_THREADS) $(SPARES_SPREAD_UM) $(SPARES_MARGIN_UM) $(SPARES_OFFSETS) $(SPARES_BIN_UM_rop_slice) $(SPARES_BIN_UM_dione_rop) $(SPARES_ROOM_UM) $(SPARES_ROOM_ROWS) $(SPARES_ROOM_FACTOR)

SLICE_ECO2_NAME := rop_slice-eco2
SLICE_ECO2_RESULTS = $(LAYOUT_BUILD)/results/asap7/rop_slice/$(SPARES_VARIANT)
SLICE_ECO2_LOGS = $(LAYOUT_BUILD)/logs/asap7/rop_slice/$(SPARES_VARIANT)
SLICE_ECO2_VIEWS = $(LAYOUT_BUILD)/views/$(SLICE_ECO2_NAME)
TOP_ECO2_NAME := dione_rop-eco2
TOP_ECO2_RESULTS = $(LAYOUT_BUILD)/results/asap7/dione_rop/$(SPARES_VARIANT)
TOP_ECO2_LOGS = $(LAYOUT_BUILD)/logs/asap7/dione_rop/$(SPARES_VARIANT)
TOP_ECO2_VIEWS = $(LAYOUT_BUILD)/views/$(TOP_ECO2_NAME)

# insertion: level, start results, results, logs, netlist of synthesis
define spares_insert
rm -rf $(3)/6_* $(4)
mkdir -p $(3) $(4)
SPARES_START_DB=$(2)/6_final.odb SPARES_DB=$(3)/6_1_fill.odb.new SPARES_PLAN=$(SPARES_PLAN) SPARES_LEVEL=$(1) \
SPARES_NETLIST=$(5) SPARES_REPORT=$(3)/spares.txt SPARES_DRC_REPORT=$(3)/spares_route_drc.rpt \
SPARES_SPREAD_UM=$(SPARES_SPREAD_UM) SPARES_BIN_UM=$(SPARES_BIN_UM_$(1)) SPARES_MARGIN_UM=$(SPARES_MARGIN_UM) SPARES_OFFSETS=$(SPARES_OFFSETS) SPARES_ROOM_UM=$(SPARES_ROOM_UM) SPARES_ROOM_ROWS=$(SPARES_ROOM_ROWS) SPARES_ROOM_FACTOR=$(SPARES_ROOM_FACTOR) \
SPARES_THREADS=$(LAYOUT_THREADS) SPARES_TOP_LAYER=M3 LAYOUT_DIR=$(LAYOUT_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(6) \
MIN_CLK_ROUTING_LAYER=$(7) FILL_CELLS='$(ECO_FILL_CELLS)' $(OPENROAD_EXE) -exit flow/spares/insert.tcl \
  > $(4)/spares_insert.log 2>&1 || { tail -30 $(4)/spares_insert.log; exit 1; }
cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc
mv $(3)/6_1_fill.odb.new $(3)/6_1_fill.odb
tail -1 $(3)/spares.txt
endef

# slice
$(SLICE_ECO2_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_1_fill.sdc $(BUILD)/synth/rop_slice/rop_slice.v \
	  $(SPARES_SCRIPTS),$(SPARES_SETTINGS))

$(SLICE_ECO2_RESULTS)/6_1_fill.odb: $(SLICE_ECO2_RESULTS)/inputs.sha256
	$(call spares_insert,rop_slice,$(SLICE_RESULTS),$(SLICE_ECO2_RESULTS),$(SLICE_ECO2_LOGS),$(BUILD)/synth/rop_slice/rop_slice.v,M6,M5)

$(SLICE_ECO2_RESULTS)/6_final.odb: $(SLICE_ECO2_RESULTS)/6_1_fill.odb
	$(call layout_flow,rop_slice) FLOW_VARIANT=$(SPARES_VARIANT) do-6_report do-gds

# slice views, each timing model in a session of its own
$(SLICE_ECO2_VIEWS)/rop_slice.def: $(SLICE_ECO2_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || { tail -20 $(@D)/export_def.log; exit 1; }
	cp $(SLICE_ECO2_RESULTS)/6_final.gds $(@D)/rop_slice.gds
	cp $(SLICE_ECO2_RESULTS)/6_final.v $(@D)/rop_slice.v
	cp $(SLICE_ECO2_RESULTS)/6_final.spef $(@D)/rop_slice.spef
	cp $(SLICE_ECO2_RESULTS)/spares.txt $(@D)/

$(SLICE_ECO2_VIEWS)/rop_slice_%.lib: $(SLICE_ECO2_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_CORNER=$* VIEW_DB=$< \
	  VIEW_SPEF=$(SLICE_ECO2_RESULTS)/6_final.spef VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ \
	  $(if $(filter slow,$*),VIEW_LEF=$(@D)/rop_slice.lef VIEW_PINS=$(@D)/rop_slice.pins) \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

# The top's database holds the abstract of the 1.0 slice, so the spares
# must leave the slice's abstract as it was.
slice-eco2-views: eco-sources
	$(MAKE) --no-print-directory $(SLICE_ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(SLICE_ECO2_VIEWS)/rop_slice.def $(SLICE_ECO2_VIEWS)/rop_slice_slow.lib \
	  $(SLICE_ECO2_VIEWS)/rop_slice_typ.lib $(SLICE_ECO2_VIEWS)/rop_slice_fast.lib
	cmp $(SLICE_VIEWS)/rop_slice.lef $(SLICE_ECO2_VIEWS)/rop_slice.lef
	cmp $(SLICE_VIEWS)/rop_slice.pins $(SLICE_ECO2_VIEWS)/rop_slice.pins

# top
TOP_ECO2_BACK_END = SLICE_LEF=$(SLICE_ECO2_VIEWS)/rop_slice.lef SLICE_SLOW_LIB=$(SLICE_ECO2_VIEWS)/rop_slice_slow.lib \
  SLICE_FAST_LIB=$(SLICE_ECO2_VIEWS)/rop_slice_fast.lib ADDITIONAL_GDS=$(SLICE_ECO2_VIEWS)/rop_slice.gds \
  CORNERS='slow fast' $(TOP_BACK_END_ARGS)

$(TOP_ECO2_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.sdc $(BUILD)/synth/$(ECO_NAME)/dione_rop.v \
	  $(SPARES_SCRIPTS) $(SLICE_ECO2_VIEWS)/rop_slice.gds $(SLICE_ECO2_VIEWS)/rop_slice.lef,$(SPARES_SETTINGS))

$(TOP_ECO2_RESULTS)/6_1_fill.odb: $(TOP_ECO2_RESULTS)/inputs.sha256
	$(call spares_insert,dione_rop,$(ECO_RESULTS),$(TOP_ECO2_RESULTS),$(TOP_ECO2_LOGS),$(BUILD)/synth/$(ECO_NAME)/dione_rop.v,M7,M6)

$(TOP_ECO2_RESULTS)/6_final.odb: $(TOP_ECO2_RESULTS)/6_1_fill.odb
	$(call layout_flow,dione_rop) $(TOP_ECO2_BACK_END) FLOW_VARIANT=$(SPARES_VARIANT) do-6_report do-gds

top-eco2-views: slice-eco2-views eco-layout
	$(MAKE) --no-print-directory $(TOP_ECO2_RESULTS)/6_final.odb
	@mkdir -p $(TOP_ECO2_VIEWS)
	LAYOUT_DB=$(TOP_ECO2_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_ECO2_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(TOP_ECO2_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(TOP_ECO2_VIEWS)/export_def.log; exit 1; }
	cp $(TOP_ECO2_RESULTS)/6_final.gds $(TOP_ECO2_VIEWS)/dione_rop.gds
	cp $(TOP_ECO2_RESULTS)/6_final.v $(TOP_ECO2_VIEWS)/dione_rop.v
	cp $(TOP_ECO2_RESULTS)/spares.txt $(TOP_ECO2_VIEWS)/

eco2-views: top-eco2-views

.PHONY: slice-eco2-views top-eco2-views eco2-views

# cells on each level's worst setup paths at the slow corner, from which the
# spares' flavour and drive are chosen
SPARES_PATH_COUNT = 300

spares-paths:
	@mkdir -p $(BUILD)/spares
	PATHS_LIBS='$(SLOW_LIBS)' PATHS_DB=$(SLICE_RESULTS)/6_final.odb PATHS_SPEF=$(SLICE_RESULTS)/6_final.spef \
	PATHS_SDC=$(SLICE_RESULTS)/6_1_fill.sdc PATHS_COUNT=$(SPARES_PATH_COUNT) \
	  $(OPENROAD_EXE) -exit scripts/path_cells.tcl > $(BUILD)/spares/paths_rop_slice.log 2>&1 \
	  || { tail -20 $(BUILD)/spares/paths_rop_slice.log; exit 1; }
	PATHS_LIBS='$(SLOW_LIBS) $(TOP_SLICE_SLOW_LIB)' PATHS_DB=$(ECO_RESULTS)/6_final.odb PATHS_SPEF=$(ECO_RESULTS)/6_final.spef \
	PATHS_SDC=$(ECO_RESULTS)/6_1_fill.sdc PATHS_COUNT=$(SPARES_PATH_COUNT) \
	  $(OPENROAD_EXE) -exit scripts/path_cells.tcl > $(BUILD)/spares/paths_dione_rop.log 2>&1 \
	  || { tail -20 $(BUILD)/spares/paths_dione_rop.log; exit 1; }
	grep -h -E '^(paths|flavour)' $(BUILD)/spares/paths_rop_slice.log $(BUILD)/spares/paths_dione_rop.log

# tie state of each spare kind, from the typical Liberty
spares-leakage:
	python3 scripts/spare_leakage.py $(foreach group,INVBUF_LVT_TT_nldm_220122 SIMPLE_LVT_TT_nldm_211120 AO_LVT_TT_nldm_211120 OA_LVT_TT_nldm_211120,--lib $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
	  $(shell awk '$$1 == "kind" && $$2 == "rop_slice" && $$6 != "-" && $$4 !~ /^SDF/ {print $$4}' $(SPARES_PLAN))
	python3 scripts/spare_leakage.py $(foreach group,INVBUF_SLVT_TT_nldm_220122 SIMPLE_SLVT_TT_nldm_211120 AO_SLVT_TT_nldm_211120 OA_SLVT_TT_nldm_211120,--lib $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
	  $(shell awk '$$1 == "kind" && $$2 == "dione_rop" && $$6 != "-" && $$4 !~ /^SDF/ {print $$4}' $(SPARES_PLAN))

.PHONY: spares-paths spares-leakage

# hand-off views of release 1.2, with a list of the spares of each level
ECO2_HANDOFF_OUT ?= $(BUILD)/handoff-1.2
spare_list = awk 'BEGIN {print "\# instance kind cell x_um y_um, lower-left corner"} $$1 == "placed" {kind = $$2; sub(/^spare_g[0-9]+_/, "", kind); \
  sub(/[0-9]$$/, "", kind); print $$2, kind, $$3, $$5, $$6}' $(1) > $(2)

eco2-handoff: eco2-views
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(ECO2_HANDOFF_OUT) HANDOFF_SLICE_RESULTS=$(SLICE_ECO2_RESULTS) \
	  HANDOFF_SLICE_VIEWS=$(SLICE_ECO2_VIEWS) HANDOFF_TOP_RESULTS=$(TOP_ECO2_RESULTS) HANDOFF_SCAN_LOGS=$(BUILD)/checks-1.2/scan
	$(call spare_list,$(SLICE_ECO2_RESULTS)/spares.txt,$(ECO2_HANDOFF_OUT)/rop_slice/rop_slice.spares.txt)
	$(call spare_list,$(TOP_ECO2_RESULTS)/spares.txt,$(ECO2_HANDOFF_OUT)/dione_rop/dione_rop.spares.txt)
	@wc -l $(ECO2_HANDOFF_OUT)/*/*.spares.txt

# every release
handoff: eco-handoff eco2-handoff r13-handoff r14-handoff g11-handoff eco3-handoff

.PHONY: eco2-handoff

# rules reports and the project's own checks on both layouts of 1.2
eco2-final-rules: eco2-views
	RULES_DESIGN=$(SLICE_ECO2_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(SLICE_ECO2_NAME).final.rules.txt \
	  $(SLICE_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl
	RULES_DESIGN=$(TOP_ECO2_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/$(TOP_ECO2_NAME).final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

ECO2_CHECKS = CHECKS_BUILD=$(BUILD)/checks-1.2 CHECK_NETLIST_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.v \
  CHECK_DEF_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.def CHECK_SPEF_rop_slice=$(SLICE_ECO2_VIEWS)/rop_slice.spef \
  CHECK_NETLIST_dione_rop=$(TOP_ECO2_VIEWS)/dione_rop.v CHECK_DEF_dione_rop=$(TOP_ECO2_VIEWS)/dione_rop.def \
  CHECK_SPEF_dione_rop=$(TOP_ECO2_RESULTS)/6_final.spef \
  RESET_X_TOP_FILES='$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.sv))'

eco2-checks: eco-sources
	$(MAKE) --no-print-directory -k checks spares-checks $(ECO2_CHECKS)

.PHONY: eco2-final-rules eco2-checks
