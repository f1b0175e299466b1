PICTURES ?= $(BUILD)/pictures
PICTURE_SIZE ?= 1300
PICTURE_COLOURS ?= 32
SLICE_PICTURE_DB ?= $(call layout_results,rop_slice)/6_final.odb
TOP_PICTURE_DB ?= $(call layout_results,dione_rop)/6_final.odb
TOP_PICTURE_SLICE_LEF ?= $(TOP_SLICE_LEF)

# The viewer cannot read the layout tool's database, so each level is written
# out as DEF first. Highlights work only in the viewer's GUI, which runs
# offscreen here. A palette of 32 colours keeps a picture under 300 kB.
define units_picture
@mkdir -p $(PICTURES)
LAYOUT_DB=$(abspath $(2)) LAYOUT_DEF=$(abspath $(PICTURES))/$(1).def \
  $(OPENROAD_EXE) -exit $(LAYOUT_DIR)/export_def.tcl > $(PICTURES)/$(1).log 2>&1 \
  || { tail -20 $(PICTURES)/$(1).log; exit 1; }
QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(LAYOUT_LEFS) $(3)' LAYOUT_DEF=$(abspath $(PICTURES))/$(1).def \
  LAYOUT_IMAGE=$(abspath $(PICTURES))/$(1)-units.png IMAGE_SIZE=$(PICTURE_SIZE) $(4) \
  $(VIEWER_EXE) -gui -exit -no_init $(LAYOUT_DIR)/units_image.tcl >> $(PICTURES)/$(1).log 2>&1 \
  || { tail -20 $(PICTURES)/$(1).log; exit 1; }
magick $(PICTURES)/$(1)-units.png -dither None -colors $(PICTURE_COLOURS) PNG8:$(PICTURES)/$(1)-units.png
@grep '^units:' $(PICTURES)/$(1).log
@ls -l $(PICTURES)/$(1)-units.png
endef

.PHONY: slice-units-image top-units-image
slice-units-image:
	$(call units_picture,rop_slice,$(SLICE_PICTURE_DB))

top-units-image:
	$(call units_picture,dione_rop,$(TOP_PICTURE_DB),$(abspath $(TOP_PICTURE_SLICE_LEF)))

# release 1.2, with its spare cells picked out
.PHONY: slice-spares-image top-spares-image
slice-spares-image:
	$(call units_picture,rop_slice-eco2,$(SLICE_ECO2_RESULTS)/6_final.odb,,LAYOUT_SPARES=1)

top-spares-image:
	$(call units_picture,dione_rop-eco2,$(TOP_ECO2_RESULTS)/6_final.odb,$(abspath $(TOP_PICTURE_SLICE_LEF)),LAYOUT_SPARES=1)

# release 1.3, with its spare cells picked out
.PHONY: top-r13-image
top-r13-image:
	$(call units_picture,dione_rop-r13,$(R13_SPARES_RESULTS)/6_final.odb,$(abspath $(TOP_PICTURE_SLICE_LEF)),LAYOUT_SPARES=1)

# release 1.4, both levels, with their spare cells picked out
.PHONY: slice-r14-image top-r14-image
slice-r14-image:
	$(call units_picture,rop_slice-r14,$(SLICE_R14_SPARES_RESULTS)/6_final.odb,,LAYOUT_SPARES=1)

top-r14-image:
	$(call units_picture,dione_rop-r14,$(R14_SPARES_RESULTS)/6_final.odb,$(abspath $(SLICE_R14_VIEWS)/rop_slice.lef),LAYOUT_SPARES=1)

# release 1.5, the 1.1 GHz grade, both levels with their spare cells picked out
.PHONY: slice-g11-image top-g11-image
slice-g11-image:
	$(call units_picture,rop_slice-g11,$(SLICE_G11_SPARES_RESULTS)/6_final.odb,,LAYOUT_SPARES=1)

top-g11-image:
	$(call units_picture,dione_rop-g11,$(G11_SPARES_RESULTS)/6_final.odb,$(abspath $(SLICE_G11_VIEWS)/rop_slice.lef),LAYOUT_SPARES=1)

# release 1.6 and the withdrawn 1.7, with the cells of ECO 3 picked out
ECO3_PICTURE_CELLS = ^(eco3_cell|u_cfg_cdc\.(config_current|u_fab_rst_sync\.))

.PHONY: top-eco3-image top-g11-eco3-image
top-eco3-image:
	$(call units_picture,dione_rop-eco3,$(ECO3_RESULTS)/6_final.odb,$(abspath $(SLICE_R14_VIEWS)/rop_slice.lef),LAYOUT_ECO='$(ECO3_PICTURE_CELLS)')

top-g11-eco3-image:
	$(call units_picture,dione_rop-g11-eco3,$(G11_ECO3_RESULTS)/6_final.odb,$(abspath $(SLICE_G11_VIEWS)/rop_slice.lef),LAYOUT_ECO='$(ECO3_PICTURE_CELLS)')
