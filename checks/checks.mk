include tools/checks-tools.mk

CHECKS_BUILD ?= $(BUILD)/checks

# the scripts import a module of their own, whose byte code must not land in the source tree
export PYTHONDONTWRITEBYTECODE := 1
CHECK_CASES := tests/cases/checks
CHECK_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# routed layouts of both levels, as the layout rules leave them
CHECK_NETLIST_rop_slice ?= $(SLICE_VIEWS)/rop_slice.v
CHECK_DEF_rop_slice ?= $(SLICE_VIEWS)/rop_slice.def
CHECK_SIZED_DEF_rop_slice ?= $(SLICE_VIEWS)/rop_slice.floorplan.def
CHECK_SPEF_rop_slice ?= $(SLICE_VIEWS)/rop_slice.spef
CHECK_NETLIST_dione_rop ?= $(TOP_VIEWS)/dione_rop.v
CHECK_DEF_dione_rop ?= $(TOP_VIEWS)/dione_rop.def
CHECK_SPEF_dione_rop ?= $(TOP_RESULTS)/6_final.spef
CHECK_SCAN_REPORT_rop_slice ?= $(LAYOUT_BUILD)/reports/asap7/rop_slice/base/scan_chains.txt
CHECK_SCAN_REPORT_dione_rop ?= $(LAYOUT_BUILD)/reports/asap7/dione_rop/base/scan_chains.txt
check_netlist = $(CHECK_NETLIST_$(1))
check_def = $(CHECK_DEF_$(1))
# The kit has one set of wire RC values, so every corner reads the same extraction.
check_spef = $(CHECK_SPEF_$(1))
check_scan_report = $(CHECK_SCAN_REPORT_$(1))

# limits
CHECK_SLVT_MAX := 32
CHECK_UTILIZATION := 50
# The core is sized at 50% for the cells, taps and SRAMs of the scan netlist, and
# its outline is rounded to a 0.768 um grid, so the figure at that stage is held
# to one grid step. The tree and repair buffers add to the routed figure.
CHECK_OUTLINE_GRID := 0.768
CHECK_MAX_CHANNEL := 12
CHECK_MAX_SKEW := 100
CHECK_MAX_INSERTION := 600

# corners and modes
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_CORNER_slow := SS
CHECK_CORNER_fast := FF
check_libs = $(foreach vt,RVT LVT SLVT, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(CHECK_CORNER_$(1))_nldm_2*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
check_sdc = constraints/dione_rop.$(1).sdc

# one timing session over both levels, flat: script, corner, mode, log
define check_flat
	CHECK_LIBS="$(call check_libs,$(2))" CHECK_TOP=dione_rop CHECK_BLOCK=rop_slice \
	CHECK_TOP_NETLIST=$(call check_netlist,dione_rop) CHECK_TOP_SPEF=$(call check_spef,dione_rop,$(2)) \
	CHECK_BLOCK_NETLIST=$(call check_netlist,rop_slice) CHECK_BLOCK_SPEF=$(call check_spef,rop_slice,$(2)) \
	CHECK_SDC=$(call check_sdc,$(3)) CHECK_MAX_SKEW=$(CHECK_MAX_SKEW) CHECK_MAX_INSERTION=$(CHECK_MAX_INSERTION) \
	$(call check_sta,$(1)) > $(4) 2>&1
endef

# a command that must fail on a bad input: command, log, name, lines to show
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then echo "$(3): passed a bad input, see $(2)"; exit 1; fi
	@grep -q -E '$(strip $(4))' $(2) || { tail -5 $(2); echo "$(3): failed without its own message"; exit 1; }
	@grep -h -E '$(strip $(4))|over|unknown|wrong|^(setup|hold)' $(2) | tail -5
	@echo "$(strip $(3)): failed on the bad input, as it should"
endef

# the kit ships cell models of RVT only, so the other flavours are renamed copies without the primitives, which the RVT models define once
$(CHECKS_BUILD)/models/%.stamp:
	@mkdir -p $(@D)
	for model in $(CHECK_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model \
	    > $(@D)/$$(basename $$model .v | sed 's/_RVT_/_$*VT_/').v || exit 1; \
	done
	touch $@

CHECK_CELL_MODELS = $(wildcard $(CHECK_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(CHECKS_BUILD)/models/*.v)
CHECK_MEMORY_MODELS := tb/model/bank_probe_pkg.sv tb/model/fakeram7_256x32.sv

# SLVT share
check-slvt:
	python3 checks/slvt_share.py --max $(CHECK_SLVT_MAX) $(call check_def,dione_rop) \
	    rop_slice=$(call check_def,rop_slice)

# utilization and channels
check-floorplan:
	python3 checks/floorplan_figures.py --slice-def $(call check_def,rop_slice) \
	    --slice-sized-def $(CHECK_SIZED_DEF_rop_slice) --top-def $(call check_def,dione_rop) \
	    $(addprefix --lef ,$(CHECK_LEFS)) --utilization $(CHECK_UTILIZATION) \
	    --grid $(CHECK_OUTLINE_GRID) --max-channel $(CHECK_MAX_CHANNEL)

# clock skew and insertion delay over every flip-flop of the die
check-skew:
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=clock_skew CORNER=$$corner MODE=func || status=1; \
	done; exit $$status

# setup and hold across both levels
check-flat-timing:
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=flat_timing CORNER=$$corner MODE=$$mode || status=1; \
	done; done; exit $$status

# slew at every pin of the clock tree
check-clock-slew:
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=clock_slew CORNER=$$corner MODE=$$mode || status=1; \
	done; done; exit $$status

check-flat-run:
	@mkdir -p $(CHECKS_BUILD)/flat
	@echo "$(SCRIPT) at $(CORNER), $(MODE):"
	@$(call check_flat,checks/$(SCRIPT).tcl,$(CORNER),$(MODE),$(CHECKS_BUILD)/flat/$(SCRIPT).$(CORNER).$(MODE).log) \
	    || { grep -E -v '^(read |generated-by)' $(CHECKS_BUILD)/flat/$(SCRIPT).$(CORNER).$(MODE).log | tail -30; exit 1; }
	@grep -E '^(setup|hold|limit|[a-z_]+_clk|  (earliest|latest)|[a-z ]+: (pass|FAIL|no ))' \
	    $(CHECKS_BUILD)/flat/$(SCRIPT).$(CORNER).$(MODE).log

# scan shift through every chain of the stitched netlists
CHECK_TOP_CHAINS ?= 6

check-scan: $(CHECKS_BUILD)/models/L.stamp $(CHECKS_BUILD)/models/SL.stamp
	@mkdir -p $(CHECKS_BUILD)/scan
	python3 checks/scan_chains.py $(call check_netlist,rop_slice) --top rop_slice --chains 4 \
	    --report $(call check_scan_report,rop_slice) --output $(CHECKS_BUILD)/scan/rop_slice.chains
	python3 checks/scan_chains.py $(call check_netlist,dione_rop) --top dione_rop --chains $(CHECK_TOP_CHAINS) \
	    --block rop_slice=$(call check_netlist,rop_slice):4 --report $(call check_scan_report,dione_rop) \
	    --output $(CHECKS_BUILD)/scan/dione_rop.chains
	$(call check_gate_sim,$(CHECK_MEMORY_MODELS) $(CHECK_CELL_MODELS) $(call check_netlist,rop_slice) \
	    tests/scan_shift/chain_checker.sv tests/scan_shift/slice_scan_tb.sv,slice_scan_tb, \
	    +chains=$(CHECKS_BUILD)/scan/rop_slice.chains) > $(CHECKS_BUILD)/scan/rop_slice.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/scan/rop_slice.log; exit 1; }
	grep -h -E '^(chain|SCAN)' $(CHECKS_BUILD)/scan/rop_slice.log
	$(call check_gate_sim,$(CHECK_MEMORY_MODELS) $(CHECK_CELL_MODELS) $(call check_netlist,rop_slice) \
	    $(call check_netlist,dione_rop) tests/scan_shift/chain_checker.sv tests/scan_shift/top_scan_tb.sv, \
	    top_scan_tb,$(call check_sim_parameter,CHAINS,$(CHECK_TOP_CHAINS)) \
	    +chains=$(CHECKS_BUILD)/scan/dione_rop.chains) > $(CHECKS_BUILD)/scan/dione_rop.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/scan/dione_rop.log; exit 1; }
	grep -h -E '^(chain|SCAN)' $(CHECKS_BUILD)/scan/dione_rop.log

# no control output unknown after the minimum reset, from an unknown start
RESET_X_SLICE_FILES ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv)
RESET_X_TOP_FILES ?= $(RESET_X_SLICE_FILES) $(wildcard rtl/top/*.sv)
RESET_X_MODELS = $(CHECK_MEMORY_MODELS) $(CHECK_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(call check_sim,$(RESET_X_MODELS) $(RESET_X_SLICE_FILES) tests/reset_x/slice_reset_x_tb.sv,slice_reset_x_tb,) \
	    > $(CHECKS_BUILD)/reset_x/rop_slice.log 2>&1 || { tail -20 $(CHECKS_BUILD)/reset_x/rop_slice.log; exit 1; }
	grep -h 'RESET X' $(CHECKS_BUILD)/reset_x/rop_slice.log
	$(call check_sim,$(RESET_X_MODELS) $(RESET_X_TOP_FILES) tests/reset_x/reset_x_tb.sv,reset_x_tb,) \
	    > $(CHECKS_BUILD)/reset_x/dione_rop.log 2>&1 || { tail -20 $(CHECKS_BUILD)/reset_x/dione_rop.log; exit 1; }
	grep -h 'RESET X' $(CHECKS_BUILD)/reset_x/dione_rop.log

# every check of the project's own on the layouts
checks: check-reset-x check-slvt check-floorplan check-skew check-flat-timing check-clock-slew check-scan

# each check seen to fail on a bad input
CHECK_BAD := $(CHECKS_BUILD)/bad
RESET_X_BAD_FILE := rtl/slice/slice_in.sv
RESET_X_BAD_EDIT := /up_credit <= 1'b0;/d

checks-bad: $(CHECKS_BUILD)/models/L.stamp $(CHECKS_BUILD)/models/SL.stamp
	@rm -rf $(CHECK_BAD)
	@mkdir -p $(CHECK_BAD)/rtl
	@# the reset of up_credit is taken out of a copy of its file
	@sed "$(RESET_X_BAD_EDIT)" $(RESET_X_BAD_FILE) > $(CHECK_BAD)/rtl/$(notdir $(RESET_X_BAD_FILE))
	@! cmp -s $(RESET_X_BAD_FILE) $(CHECK_BAD)/rtl/$(notdir $(RESET_X_BAD_FILE)) \
	    || { echo "reset x: the edit changed nothing in $(RESET_X_BAD_FILE)"; exit 1; }
	$(call expect_failure,$(call check_sim,$(RESET_X_MODELS) $(filter-out $(RESET_X_BAD_FILE),$(RESET_X_SLICE_FILES)) \
	    $(CHECK_BAD)/rtl/$(notdir $(RESET_X_BAD_FILE)) tests/reset_x/slice_reset_x_tb.sv,slice_reset_x_tb,), \
	    $(CHECK_BAD)/reset_x.log,reset x,RESET X FAIL)
	$(call expect_failure,python3 checks/slvt_share.py $(CHECK_CASES)/slvt_heavy.v,$(CHECK_BAD)/slvt.log,slvt,slvt: FAIL)
	$(call expect_failure,python3 checks/floorplan_figures.py --slice-def $(CHECK_CASES)/floorplan_slice.def \
	    --slice-sized-def $(CHECK_CASES)/floorplan_slice.def --top-def $(CHECK_CASES)/floorplan_top.def $(addprefix --lef ,$(CHECK_LEFS)),$(CHECK_BAD)/floorplan.log, \
	    floorplan,floorplan: FAIL)
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=clock_skew CORNER=slow MODE=func \
	    $(CHECK_BAD_FLAT),$(CHECK_BAD)/skew.log,clock skew,clock skew: FAIL)
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=flat_timing CORNER=fast MODE=func \
	    $(CHECK_BAD_FLAT),$(CHECK_BAD)/flat_timing.log,flat timing,flat timing: FAIL)
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=clock_slew CORNER=slow MODE=func \
	    $(CHECK_BAD_FLAT),$(CHECK_BAD)/clock_slew.log,clock slew,clock slew: FAIL)
	@# the net between the block's two flip-flops is taken out of a copy of its parasitics
	@sed '/^\*D_NET n1 /,/^\*END/d' $(CHECK_CASES)/flat_slice.spef > $(CHECK_BAD)/flat_slice_open.spef
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-run SCRIPT=flat_timing CORNER=slow MODE=func \
	    $(CHECK_BAD_FLAT) CHECK_SPEF_rop_slice=$(CHECK_BAD)/flat_slice_open.spef,$(CHECK_BAD)/annotation.log, \
	    parasitics,loaded nets without parasitics)
	$(call expect_failure,python3 checks/scan_chains.py $(CHECK_CASES)/scan_slice.v --top rop_slice --chains 4 \
	    --report $(CHECK_CASES)/scan_report.txt --output $(CHECK_BAD)/report.chains,$(CHECK_BAD)/scan_report.log, \
	    scan report,scan chains: FAIL)
	python3 checks/scan_chains.py $(CHECK_CASES)/scan_slice.v --top rop_slice --chains 4 \
	    --output $(CHECK_BAD)/scan.chains > $(CHECK_BAD)/scan_trace.log
	$(call expect_failure,$(call check_gate_sim,$(CHECK_CELL_MODELS) $(CHECK_CASES)/scan_slice.v \
	    tests/scan_shift/chain_checker.sv tests/scan_shift/slice_scan_tb.sv,slice_scan_tb, \
	    +chains=$(CHECK_BAD)/scan.chains),$(CHECK_BAD)/scan_shift.log,scan shift,SCAN SHIFT FAIL)
	$(call expect_failure,python3 checks/slvt_share.py $(CHECK_CASES)/missing.def,$(CHECK_BAD)/missing.log, \
	    missing file,slvt: FAIL)

# The flat cases are one top and one small block whose clock comes late through a chain of buffers.
CHECK_BAD_FLAT = CHECKS_BUILD=$(CHECK_BAD) check_sdc=$(CHECK_CASES)/flat_func.sdc \
    CHECK_NETLIST_rop_slice=$(CHECK_CASES)/flat_slice.v CHECK_SPEF_rop_slice=$(CHECK_CASES)/flat_slice.spef \
    CHECK_NETLIST_dione_rop=$(CHECK_CASES)/flat_top.v CHECK_SPEF_dione_rop=$(CHECK_CASES)/flat_top.spef

.PHONY: checks checks-bad check-slvt check-floorplan check-skew check-flat-timing check-clock-slew check-flat-run \
    check-scan check-reset-x
