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
  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) CLOCK_TREE_ARGS='$(CLOCK_TREE_ARGS_$(1))' \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_FLOW_ARGS) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
  $(addprefix -o ,$(wildcard $(LAYOUT_DIR)/$(1)/*.tcl $(LAYOUT_DIR)/rules/*.tcl $(LAYOUT_DIR)/scan/*.tcl))

# The flow starts from the synthesized netlist and a constraint file that
# sources the level's own, so that the files it sources are found beside it.
# A change of the netlist, of a constraint file or of a layout script clears
# every stage of that level. The scripts are passed to the flow as old files,
# so that a new date alone reruns no stage.
define layout_inputs
mkdir -p $(LAYOUT_BUILD)/inputs/$(1)
cp $(2) $(LAYOUT_BUILD)/inputs/$(1)/netlist.v
{ sha256sum $(basename $(basename $(3))).* $(LAYOUT_DIR)/$(1)/* $(LAYOUT_DIR)/rules/* $(LAYOUT_DIR)/scan/* $(LAYOUT_TOOL_FILES) | sed 's/^/# /'; echo 'source $(abspath $(3))'; } > $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc
cmp -s $(LAYOUT_BUILD)/inputs/$(1)/netlist.v $(call layout_results,$(1))/1_2_yosys.v && \
  cmp -s $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc $(call layout_results,$(1))/1_2_yosys.sdc || \
  { rm -rf $(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/$(1)) && \
    mkdir -p $(call layout_results,$(1)) && \
    cp $(LAYOUT_BUILD)/inputs/$(1)/netlist.v $(call layout_results,$(1))/1_2_yosys.v && \
    cp $(LAYOUT_BUILD)/inputs/$(1)/constraints.sdc $(call layout_results,$(1))/1_2_yosys.sdc; }
endef

.PHONY: slice-floorplan slice-place slice-abstract
slice-floorplan:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) floorplan

slice-place:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) place

.PHONY: slice-cts slice-route slice-final
slice-cts:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) cts

slice-route:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) route

slice-final:
	$(call layout_inputs,rop_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call layout_flow,rop_slice) finish

.PHONY: top-floorplan top-place
top-floorplan:
	$(call layout_inputs,dione_rop,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_flow,dione_rop) SLICE_VIEW_DIR=$(call layout_results,rop_slice) floorplan

top-place:
	$(call layout_inputs,dione_rop,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_flow,dione_rop) SLICE_VIEW_DIR=$(call layout_results,rop_slice) place

# placed abstract and one timing model, for the top's floorplan
slice-abstract:
	TIMING_VIEWS=1 $(call layout_flow,rop_slice) CORNERS= ABSTRACT_SOURCE=3_place do-generate_abstract

# Hand-off views of the routed slice in build/layout/views/rop_slice: DEF, GDS,
# netlist, parasitics, abstract, pin order, and a timing model for each corner,
# each written in a session of its own so that no corner's delays reach
# another's model.
SLICE_RESULTS = $(call layout_results,rop_slice)
SLICE_VIEWS = $(LAYOUT_BUILD)/views/rop_slice
VIEW_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_libs = $(foreach vt,RVT LVT SLVT, \
    $(VIEW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(VIEW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(VIEW_LIB_DIR)/fakeram7_256x32.lib
VIEW_CORNER_slow = SS
VIEW_CORNER_fast = FF

$(SLICE_VIEWS)/rop_slice.def: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || { tail -20 $(@D)/export_def.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(@D)/
	cd $(@D) && mv 6_final.gds rop_slice.gds && mv 6_final.v rop_slice.v && mv 6_final.spef rop_slice.spef

# the slice at the scan netlist, before placement, whose utilization the outline is sized for
$(SLICE_VIEWS)/rop_slice.floorplan.def: $(SLICE_RESULTS)/2_floorplan.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(@D)/export_floorplan_def.log 2>&1 \
	  || { tail -20 $(@D)/export_floorplan_def.log; exit 1; }

$(SLICE_VIEWS)/rop_slice_slow.lib: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,SS)' VIEW_CORNER=slow VIEW_DB=$< VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ VIEW_LEF=$(@D)/rop_slice.lef VIEW_PINS=$(@D)/rop_slice.pins \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_slow.log 2>&1 || { tail -20 $(@D)/views_slow.log; exit 1; }

$(SLICE_VIEWS)/rop_slice_fast.lib: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,FF)' VIEW_CORNER=fast VIEW_DB=$< VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_fast.log 2>&1 || { tail -20 $(@D)/views_fast.log; exit 1; }

.PHONY: slice-views slice-final-rules slice-final-image slice-signoff
slice-views: slice-final
	$(MAKE) --no-print-directory $(SLICE_VIEWS)/rop_slice.def $(SLICE_VIEWS)/rop_slice.floorplan.def \
	  $(SLICE_VIEWS)/rop_slice_slow.lib $(SLICE_VIEWS)/rop_slice_fast.lib
	@ls $(SLICE_VIEWS)

# whole sign-off of the routed slice, which takes about a quarter of an hour
slice-signoff: slice-views slice-final-rules
	cd $(LAYOUT_ROOT) && TMPDIR=/tmp signoff run signoff/rop_slice.toml -j $(LAYOUT_THREADS) --out build/signoff/rop_slice

# checks of a placed level and of the small bad inputs in tests/cases
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
SLICE_RULES = RESERVED_TRACK_LAYERS=M6 CLOCK_TRUNK_LAYERS='M5 M6' CLOCK_PORTS=gpu_clk
TOP_RULES = RESERVED_TRACK_LAYERS='M6 M7' CLOCK_TRUNK_LAYERS='M6 M7' CLOCK_PORTS='gpu_clk fab_clk'

.PHONY: slice-rules slice-check top-rules top-check layout-cases
slice-rules:
	RULES_DESIGN=$(call layout_results,rop_slice)/3_place.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/rop_slice.rules.txt \
	  $(SLICE_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

slice-final-rules: slice-final
	RULES_DESIGN=$(call layout_results,rop_slice)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/rop_slice.final.rules.txt \
	  $(SLICE_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

slice-check:
	CHECK_DESIGN=$(call layout_results,rop_slice)/3_place.odb CHECK_CONFIG=$(LAYOUT_DIR)/rop_slice/config.mk \
	  $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/floorplan_check.tcl

top-rules:
	RULES_DESIGN=$(call layout_results,dione_rop)/3_place.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/dione_rop.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

top-check:
	CHECK_DESIGN=$(call layout_results,dione_rop)/3_place.odb CHECK_CONFIG=$(LAYOUT_DIR)/dione_rop/config.mk \
	  $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/floorplan_check.tcl

# placed design as DEF, and its picture drawn by the open viewer
define layout_picture
LAYOUT_DB=$(call layout_results,$(1))/3_place.odb LAYOUT_DEF=$(LAYOUT_BUILD)/$(1).place.def \
  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl
QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(LAYOUT_LEFS) $(2)' LAYOUT_DEF=$(LAYOUT_BUILD)/$(1).place.def \
  LAYOUT_IMAGE=$(LAYOUT_BUILD)/$(1).place.png LAYOUT_RESOLUTION=$(3) $(VIEWER_EXE) -exit -no_init $(LAYOUT_DIR)/image.tcl
endef

.PHONY: slice-image top-image
slice-image:
	$(call layout_picture,rop_slice,,0.1)

slice-final-image: $(SLICE_VIEWS)/rop_slice.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(LAYOUT_LEFS)' LAYOUT_DEF=$< LAYOUT_IMAGE=$(SLICE_VIEWS)/rop_slice.png \
	  LAYOUT_RESOLUTION=0.2 $(VIEWER_EXE) -exit -no_init $(LAYOUT_DIR)/image.tcl

top-image:
	$(call layout_picture,dione_rop,$(call layout_results,rop_slice)/rop_slice.lef,0.5)

# Each case names on its first line what the check must print. Every case but
# the clean one must also make the check fail.
layout-cases:
	@mkdir -p $(LAYOUT_BUILD)/cases
	@for case in $(LAYOUT_ROOT)/tests/cases/rules/*.def $(LAYOUT_ROOT)/tests/cases/floorplan/*.def; do \
	  name=$$(basename $$(dirname $$case))/$$(basename $$case .def); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  log=$(LAYOUT_BUILD)/cases/$$(echo $$name | tr / _).log; \
	  RULES_DESIGN=$$case RULES_LEFS='$(LAYOUT_LEFS)' RULES_REPORT=$$log.txt $(SLICE_RULES) \
	  CHECK_DESIGN=$$case CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_CONFIG=$(LAYOUT_DIR)/rop_slice/config.mk \
	    $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/$$(case $$name in rules/*) echo rules_report;; *) echo floorplan_check;; esac).tcl \
	    > $$log 2>&1; status=$$?; \
	  if ! grep -q -E "$$expect" $$log; then echo "$$name: no line matches '$$expect'"; exit 1; fi; \
	  case $$name in */clean) test $$status -eq 0;; *) test $$status -ne 0;; esac || { echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done
include $(LAYOUT_DIR)/top.mk
