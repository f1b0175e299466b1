# Back end of the top on the routed slice's hand-off views: clock tree,
# routing, fill and GDS, then the views that sign-off reads. Any view can be
# named on the command line.
TOP_SLICE_VIEWS ?= $(LAYOUT_BUILD)/views/rop_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/rop_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_SLICE_VIEWS)/rop_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/rop_slice_fast.lib
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/rop_slice.gds
TOP_SLICE_FILES ?= $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_GDS)
TOP_BACK_END = SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
  ADDITIONAL_GDS=$(TOP_SLICE_GDS) CORNERS='slow fast' $(TOP_BACK_END_ARGS)
TOP_RESULTS = $(call layout_results,dione_rop)
TOP_VIEWS = $(LAYOUT_BUILD)/views/dione_rop

# The database holds the slice's abstract from the floorplan on, so new slice
# views clear every stage of the top, as a new netlist does.
define top_back_end
@for view in $(TOP_SLICE_FILES); do test -s $$view || { echo "top: slice view $$view is missing"; exit 1; }; done
$(call layout_inputs,dione_rop,$(TOP_NETLIST),$(TOP_SDC))
@sha256sum $(TOP_SLICE_FILES) > $(LAYOUT_BUILD)/inputs/dione_rop/slice_views.new
@cmp -s $(LAYOUT_BUILD)/inputs/dione_rop/slice_views.new $(TOP_RESULTS)/slice_views.sha256 || \
  { rm -rf $(foreach kind,logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/dione_rop) && \
    find $(TOP_RESULTS) -mindepth 1 ! -name '1_2_yosys.*' -delete && \
    cp $(LAYOUT_BUILD)/inputs/dione_rop/slice_views.new $(TOP_RESULTS)/slice_views.sha256; }
$(call layout_flow,dione_rop) $(TOP_BACK_END) $(1)
endef

# Sign-off times the top at the typical corner too, so the slice gets a
# typical model beside its slow and fast ones, written the same way.
VIEW_CORNER_typ = TT
$(SLICE_VIEWS)/rop_slice_typ.lib: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,TT)' VIEW_CORNER=typ VIEW_DB=$< VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(abspath $(SLICE_SDC)) VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/views.tcl > $(@D)/views_typ.log 2>&1 || { tail -20 $(@D)/views_typ.log; exit 1; }

.PHONY: slice-typical-view
slice-typical-view: $(SLICE_VIEWS)/rop_slice_typ.lib

.PHONY: top-cts top-grt top-route top-final top-views top-final-rules top-final-image
top-cts:
	$(call top_back_end,cts)

top-grt:
	$(call top_back_end,grt)

top-route:
	$(call top_back_end,route)

top-final:
	$(call top_back_end,finish)

# routed top for sign-off: DEF written from the database, GDS and netlist
top-views: top-final
	@mkdir -p $(TOP_VIEWS)
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_VIEWS)/dione_rop.def \
	  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(TOP_VIEWS)/export_def.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/export_def.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/dione_rop.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/dione_rop.v

top-final-rules:
	RULES_DESIGN=$(TOP_RESULTS)/6_final.odb RULES_REPORT=$(LAYOUT_BUILD)/reports/dione_rop.final.rules.txt \
	  $(TOP_RULES) $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/scripts/rules_report.tcl

top-final-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(LAYOUT_LEFS) $(TOP_SLICE_LEF)' LAYOUT_DEF=$(TOP_VIEWS)/dione_rop.def \
	  LAYOUT_IMAGE=$(TOP_VIEWS)/dione_rop.png LAYOUT_RESOLUTION=1.0 $(VIEWER_EXE) -exit -no_init $(LAYOUT_DIR)/image.tcl
