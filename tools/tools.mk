SYNTH := gatesyn
EQUIV := eqcheck

# the place-and-route tool runs the layout flow
export OPENROAD_EXE := $(shell command -v laypnr)

# its own commands, sourced by the layout scripts
export LAYOUT_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))layout_hooks.tcl)
LAYOUT_TOOL_FILES := $(LAYOUT_HOOKS) $(abspath $(lastword $(MAKEFILE_LIST)))

# its own tree builder options of each level, joined to CTS_ARGS
CLOCK_TREE_ARGS_rop_slice = -max_skew 25 -max_slew 50
CLOCK_TREE_ARGS_dione_rop = -keep_tree

SYNTH_THREADS ?= 8
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram7_256x32.lib
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# synthesis of one level: build name, resets, black boxes, timing views of the black boxes,
# and for a variant its design description and top module
define synth_level
$(BUILD)/synth/$(1)/inputs.sha256: FORCE
	$$(call stamp,$$(call description_files,$(or $(5),designs/$(1).json)) constraints/$(or $(6),$(1)).func.sdc \
	    constraints/$(or $(6),$(1)).tcl tools/synth.tcl $(4), \
	    $(SYNTH_VERSION) $(SYNTH_THREADS) $(2) $(3) $(SLOW_LIBS))

$(BUILD)/synth/$(1)/$(or $(6),$(1)).v: $(BUILD)/synth/$(1)/inputs.sha256
	rm -rf $(BUILD)/synth/$(1)/stages
	printf '%s\n' $$(call description_files,$(or $(5),designs/$(1).json)) > $(BUILD)/synth/$(1)/files.txt
	TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS) $(4)" \
	SYNTH_RESETS="$(2)" SYNTH_BLACKBOXES="$(3)" $(SYNTH) tools/synth.tcl $(or $(6),$(1)) $(BUILD)/synth/$(1) \
	    constraints/$(or $(6),$(1)).func.sdc $(BUILD)/synth/$(1)/files.txt > $(BUILD)/synth/$(1)/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/synth/$(1)/synth.log; exit 1; }
	tclsh tools/cell_counts.tcl $(BUILD)/synth/$(1)/cells.txt > $(BUILD)/synth/$(1)/counts.txt
	grep -h -E '^(Note: \[FLOW-04[0-2]\]|worst slack|total negative)' $(BUILD)/synth/$(1)/synth.log $(BUILD)/synth/$(1)/counts.txt
	cat $(BUILD)/synth/$(1)/counts.txt
endef

$(eval $(call synth_level,rop_slice,gpu_rst_n,,))
$(eval $(call synth_level,dione_rop,gpu_rst_n fab_rst_n,rop_slice,$(SLICE_VIEW)))

synth-slice: $(BUILD)/synth/rop_slice/rop_slice.v
synth-top: $(BUILD)/synth/dione_rop/dione_rop.v

# equivalence of a netlist with the RTL: name, netlist, clocks, black boxes, resets
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder below build.
EQUIV_DIR = $(realpath $(BUILD))/equiv/$(1)

define equiv_level
equiv-$(1): $(2)
	rm -rf $(call EQUIV_DIR,$(1))
	mkdir -p $(call EQUIV_DIR,$(1))/in
	cp -r $(BUILD)/synth/$(1)/stages $(call EQUIV_DIR,$(1))/in/stages
	TMPDIR=/tmp $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(4)) \
	    --remove-port scan_out --findings $(call EQUIV_DIR,$(1))/in/ref.found \
	    -o $(call EQUIV_DIR,$(1))/in/ref.v $$(call design_files,$(1)) > $(call EQUIV_DIR,$(1))/ref.log 2>&1 \
	    || { tail -20 $(call EQUIV_DIR,$(1))/ref.log; exit 1; }
	tclsh tools/drop_ports.tcl $(2) $(call EQUIV_DIR,$(1))/in/net.v $(1) scan_out
	tclsh tools/equiv_job.tcl $(1) "$(3)" "$(5)" $(call EQUIV_DIR,$(1))/in/ref.found $(SLOW_LIBS) > $(call EQUIV_DIR,$(1))/job.yaml
	cd $(call EQUIV_DIR,$(1)) && TMPDIR=/tmp $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$$$?; tail -3 equiv.log; exit $$$$status
endef

EQUIV_NETLIST_rop_slice ?= $(BUILD)/synth/rop_slice/rop_slice.v
EQUIV_NETLIST_dione_rop ?= $(BUILD)/synth/dione_rop/dione_rop.v
$(eval $(call equiv_level,rop_slice,$(EQUIV_NETLIST_rop_slice),gpu_clk,,gpu_rst_n))
$(eval $(call equiv_level,dione_rop,$(EQUIV_NETLIST_dione_rop),gpu_clk fab_clk,rop_slice,gpu_rst_n fab_rst_n))

# every run of a design's testbench on the RTL, with the macro models that its sign-off
# configuration names and the kit's cell models for the cells that the RTL instantiates
SIM_DESIGN ?= designs/dione_rop.json
SIM_CONFIG ?= signoff/$(basename $(notdir $(SIM_DESIGN))).toml
SIM_OUT ?= $(BUILD)/sim/$(basename $(notdir $(SIM_DESIGN)))
SIM_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 120

# model files of every [[macro]] in a sign-off configuration and the files that it includes
macro_models = $(shell python3 -c 'import sys, tomllib; read = lambda path: tomllib.load(open(path, "rb")); \
    top = read(sys.argv[1]); included = top.get("include", []); \
    tables = [top] + [read(path) for path in ([included] if isinstance(included, str) else included)]; \
    print(" ".join(dict.fromkeys(model for table in tables for macro in table.get("macro", []) for model in macro.get("model", []))))' $(1))

sim:
	@test -f $(SIM_CONFIG) || { echo "no sign-off configuration $(SIM_CONFIG)"; exit 1; }
	@test -n "$(SIM_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(if $(filter $(ECO_DESIGN),$(SIM_DESIGN)),$(MAKE) --no-print-directory eco-sources)
	TMPDIR=/tmp tclsh tools/bench.tcl $(SIM_DESIGN) $(SIM_OUT) $(SIM_THREADS) $(SIM_TIMEOUT) \
	    "$(call macro_models,$(SIM_CONFIG))" "$(SIM_CELL_MODELS)"

.PHONY: synth-slice synth-top equiv-rop_slice equiv-dione_rop sim

# tools of the machine image, which no package provides
MACHINE_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad yosys verilator
tools-check:
	@for tool in $(MACHINE_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -f $(FLOW_HOME)/Makefile || { echo "missing flow scripts in $(FLOW_HOME)"; exit 1; }

.PHONY: tools-check
