REGION_DEF ?= $(LAYOUT_BUILD)/views/dione_rop-r13/dione_rop.def
REGION_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_ECO2_VIEWS)/rop_slice.lef

# utilization of the top's corner square, spines and channels
region-utilization:
	python3 scripts/region_utilization.py $(REGION_DEF) $(REGION_LEFS)

.PHONY: region-utilization

# spare groups of the 1.3 top and of each slice copy in the windows that the
# given DRC runs judged
SPARE_WINDOW_RUNS ?= $(SIGNOFF_OUT)/$(R13_NAME)

spare-windows:
	python3 scripts/spare_windows.py --def $(R13_VIEWS)/dione_rop.def --spares $(R13_VIEWS)/spares.txt \
	  --slice-spares $(SLICE_ECO2_VIEWS)/spares.txt --slice-lef $(SLICE_ECO2_VIEWS)/rop_slice.lef $(SPARE_WINDOW_RUNS)

.PHONY: spare-windows
