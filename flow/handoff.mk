# hand-off views of the routed layouts, a folder for each level
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_SLICE_RESULTS ?= $(call layout_results,rop_slice)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_TOP_RESULTS ?= $(call layout_results,dione_rop)
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPTS := $(LAYOUT_ROOT)/flow/handoff
HANDOFF_SLICE := $(HANDOFF_OUT)/rop_slice
HANDOFF_TOP := $(HANDOFF_OUT)/dione_rop
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
STA_EXE ?= $(shell command -v sta)

# Form of the top's constraints: reference, where each budget names a register
# of the top and the file is read with the top's netlist, or port, where each
# budget stands against its clock port and each corner has its own file.
HANDOFF_SDC_FORM ?= reference
ifeq ($(filter reference port,$(HANDOFF_SDC_FORM)),)
$(error HANDOFF_SDC_FORM is reference or port, not '$(HANDOFF_SDC_FORM)')
endif
HANDOFF_TOP_SDC_reference := $(HANDOFF_MODES)
HANDOFF_TOP_SDC_port := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))

handoff_tool = TMPDIR=/tmp $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit

HANDOFF_SLICE_COPIES := rop_slice.gds rop_slice.def rop_slice.v rop_slice.spef rop_slice.lef rop_slice.pins \
  $(foreach corner,$(HANDOFF_CORNERS),rop_slice_$(corner).lib)
HANDOFF_FILES_rop_slice := $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_COPIES) rop_slice.odb rop_slice.pg.v \
  $(foreach mode,$(HANDOFF_MODES),rop_slice.$(mode).sdc rop_slice.$(mode).readback.log) rop_slice.rules.txt \
  rop_slice.scan_chains.txt)
HANDOFF_FILES_dione_rop := $(addprefix $(HANDOFF_TOP)/,dione_rop.gds dione_rop.def dione_rop.v dione_rop.pg.v \
  dione_rop.spef dione_rop.lef dione_rop.odb $(foreach corner,$(HANDOFF_CORNERS),dione_rop_$(corner).lib) \
  $(foreach name,$(HANDOFF_TOP_SDC_$(HANDOFF_SDC_FORM)),dione_rop.$(name).sdc dione_rop.$(name).readback.log) dione_rop.rules.txt \
  dione_rop.scan_chains.txt)

.PHONY: handoff handoff-views handoff-slice handoff-top handoff-rules handoff-cases handoff-compare \
  handoff-scan scan-description-cases
handoff: handoff-views

handoff-views: handoff-slice handoff-top

handoff-slice: $(HANDOFF_FILES_rop_slice)
	@$(call scan_compare,rop_slice,)
	@ls $(HANDOFF_SLICE)

handoff-top: $(HANDOFF_FILES_dione_rop)
	@$(call scan_compare,dione_rop,rop_slice=$(HANDOFF_SLICE)/rop_slice.scan_chains.txt)
	@ls $(HANDOFF_TOP)

# slice views written by the layout rules
$(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_COPIES)): $(HANDOFF_SLICE)/%: $(HANDOFF_SLICE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/rop_slice.odb: $(HANDOFF_SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/rop_slice.pg.v: $(HANDOFF_SLICE)/rop_slice.odb $(HANDOFF_SCRIPTS)/database.tcl
	HANDOFF_DB=$< HANDOFF_PG_NETLIST=$@ $(handoff_tool) $(HANDOFF_SCRIPTS)/database.tcl > $(@D)/database.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/database.log; exit 1; }

# top database, layout and netlist as the flow leaves them
$(HANDOFF_TOP)/dione_rop.%: $(HANDOFF_TOP_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# DEF, netlist with supplies, and the abstract of the L outline
$(HANDOFF_TOP)/dione_rop.def $(HANDOFF_TOP)/dione_rop.pg.v $(HANDOFF_TOP)/dione_rop.lef &: $(HANDOFF_TOP)/dione_rop.odb \
    $(HANDOFF_SCRIPTS)/database.tcl
	HANDOFF_DB=$< HANDOFF_DEF=$(HANDOFF_TOP)/dione_rop.def HANDOFF_PG_NETLIST=$(HANDOFF_TOP)/dione_rop.pg.v \
	  HANDOFF_LEF=$(HANDOFF_TOP)/dione_rop.lef RESERVED_TRACK_LAYERS='M6 M7' \
	  $(handoff_tool) $(HANDOFF_SCRIPTS)/database.tcl > $(HANDOFF_TOP)/database.log 2>&1 \
	  || { rm -f $(HANDOFF_TOP)/dione_rop.lef; tail -20 $(HANDOFF_TOP)/database.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_TOP)/database.log

# Constraints by mode, written from a routed session at the slow corner, so
# that the port budgets are resolved to reference pins: level, mode, libraries.
define handoff_sdc
@mkdir -p $(@D)
HANDOFF_LIBS='$(3)' HANDOFF_DB=$(@D)/$(1).odb HANDOFF_SPEF=$(@D)/$(1).spef \
  HANDOFF_CONSTRAINTS=$(LAYOUT_ROOT)/constraints/$(1).$(2).sdc HANDOFF_SDC=$@ \
  env -u TIMING_VIEWS $(handoff_tool) $(HANDOFF_SCRIPTS)/sdc.tcl > $(@D)/$(1).$(2).sdc.log 2>&1 \
  || { rm -f $@; tail -20 $(@D)/$(1).$(2).sdc.log; exit 1; }
$(call sdc_without_helpers,$@)
endef

# file
define sdc_without_helpers
@! grep -n -E '^\s*(source|proc)\b|/opt/signoff|mean_arrival|clock_tree_built' $(1) \
  || { rm -f $(1); echo "$(1): refers to the sign-off helpers"; exit 1; }
endef

$(HANDOFF_SLICE)/rop_slice.%.sdc: $(HANDOFF_SLICE)/rop_slice.odb $(HANDOFF_SLICE)/rop_slice.spef \
    constraints/rop_slice.%.sdc constraints/rop_slice.tcl $(HANDOFF_SCRIPTS)/sdc.tcl
	$(call handoff_sdc,rop_slice,$*,$(call view_libs,SS))

$(HANDOFF_TOP)/dione_rop.%.sdc: $(HANDOFF_TOP)/dione_rop.odb $(HANDOFF_TOP)/dione_rop.spef \
    $(HANDOFF_SLICE)/rop_slice_slow.lib constraints/dione_rop.%.sdc constraints/dione_rop.tcl $(HANDOFF_SCRIPTS)/sdc.tcl
	$(call handoff_sdc,dione_rop,$*,$(call view_libs,SS) $(HANDOFF_SLICE)/rop_slice_slow.lib)

# Port form of the top's constraints, for each mode at one corner. The
# constraints choose each clock's reference register on the flat top, slices
# included, and the file is written in a session with the slice's model, so
# that it names only objects of the top's netlist. Without the tree there, the
# constraints put every budget on its clock port, and the reference's arrival
# at the corner is then added to it.
HANDOFF_PORT_WORK := $(HANDOFF_TOP)/port_sdc

define handoff_port_sdc
$(HANDOFF_PORT_WORK)/dione_rop.%.$(1).references: $(HANDOFF_TOP)/dione_rop.v $(HANDOFF_TOP)/dione_rop.spef \
    $(HANDOFF_SLICE)/rop_slice.v $(HANDOFF_SLICE)/rop_slice.spef constraints/dione_rop.%.sdc constraints/dione_rop.tcl \
    $(HANDOFF_SCRIPTS)/port_reference.tcl checks/flat_design.tcl
	@mkdir -p $$(@D)
	CHECK_LIBS='$(call view_libs,$(VIEW_CORNER_$(1)))' CHECK_TOP=dione_rop CHECK_BLOCK=rop_slice \
	  CHECK_SDC=constraints/dione_rop.$$*.sdc CHECK_TOP_NETLIST=$(HANDOFF_TOP)/dione_rop.v \
	  CHECK_TOP_SPEF=$(HANDOFF_TOP)/dione_rop.spef CHECK_BLOCK_NETLIST=$(HANDOFF_SLICE)/rop_slice.v \
	  CHECK_BLOCK_SPEF=$(HANDOFF_SLICE)/rop_slice.spef PORT_REFERENCE_REPORT=$$@.new \
	  $(handoff_tool) $(HANDOFF_SCRIPTS)/port_reference.tcl > $$@.log 2>&1 \
	  || { rm -f $$@.new; tail -20 $$@.log; exit 1; }
	@grep '^port reference: .* from ' $$@.log
	@mv $$@.new $$@

.PRECIOUS: $(HANDOFF_PORT_WORK)/dione_rop.%.$(1).references

$(HANDOFF_TOP)/dione_rop.%.$(1).sdc: $(HANDOFF_PORT_WORK)/dione_rop.%.$(1).references $(HANDOFF_TOP)/dione_rop.v \
    $(HANDOFF_SLICE)/rop_slice_$(1).lib constraints/dione_rop.%.sdc constraints/dione_rop.tcl \
    $(HANDOFF_SCRIPTS)/sdc_port.tcl $(HANDOFF_SCRIPTS)/port_budgets.tcl
	HANDOFF_LIBS='$(call view_libs,$(VIEW_CORNER_$(1))) $(HANDOFF_SLICE)/rop_slice_$(1).lib' \
	  HANDOFF_NETLIST=$(HANDOFF_TOP)/dione_rop.v HANDOFF_DESIGN=dione_rop \
	  HANDOFF_CONSTRAINTS=constraints/dione_rop.$$*.sdc HANDOFF_SDC=$(HANDOFF_PORT_WORK)/dione_rop.$$*.$(1).written.sdc \
	  $(handoff_tool) $(HANDOFF_SCRIPTS)/sdc_port.tcl > $(HANDOFF_PORT_WORK)/dione_rop.$$*.$(1).written.log 2>&1 \
	  || { tail -20 $(HANDOFF_PORT_WORK)/dione_rop.$$*.$(1).written.log; exit 1; }
	tclsh $(HANDOFF_SCRIPTS)/port_budgets.tcl $(HANDOFF_PORT_WORK)/dione_rop.$$*.$(1).written.sdc $$< > $$@.new \
	  || { rm -f $$@.new; exit 1; }
	$$(call sdc_without_helpers,$$@.new)
	@mv $$@.new $$@

$(HANDOFF_TOP)/dione_rop.%.$(1).readback.log: $(HANDOFF_TOP)/dione_rop.%.$(1).sdc $(HANDOFF_TOP)/dione_rop.v \
    $(HANDOFF_SLICE)/rop_slice_$(1).lib $(HANDOFF_SCRIPTS)/sdc_readback.tcl
	@$$(call sdc_readback,$$<,$(call view_libs,$(VIEW_CORNER_$(1))) $(HANDOFF_SLICE)/rop_slice_$(1).lib,$(HANDOFF_TOP)/dione_rop.v,dione_rop,$$@.new)
	@mv $$@.new $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_port_sdc,$(corner))))

# Each hand-off SDC is read once in a fresh session of the open timer, with
# the libraries and the netlist alone. Any warning or error fails it, and so
# does a log without its last line: file, libraries, netlists, top, log.
define sdc_readback
( test -x "$(STA_EXE)" || { echo "sdc readback: no timer found (sta)"; exit 1; }; \
  READBACK_SDC=$(1) READBACK_LIBS='$(2)' READBACK_NETLISTS='$(3)' READBACK_TOP=$(4) \
    $(STA_EXE) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/sdc_readback.tcl > $(5) 2>&1; status=$$?; \
  if grep -i -E 'warning|error' $(5); then echo "sdc readback of $(1): FAIL, see $(5)"; exit 1; fi; \
  grep -q '^readback: done$$' $(5) || { tail -5 $(5); echo "sdc readback of $(1): FAIL, no last line (exit $$status), see $(5)"; exit 1; }; \
  test $$status -eq 0 || { echo "sdc readback of $(1): FAIL, exit $$status"; exit 1; }; \
  echo "sdc readback of $(1): $$(grep '^readback: [0-9]' $(5) | cut -d' ' -f2-)" )
endef

$(HANDOFF_SLICE)/rop_slice.%.readback.log: $(HANDOFF_SLICE)/rop_slice.%.sdc $(HANDOFF_SLICE)/rop_slice.v \
    $(HANDOFF_SCRIPTS)/sdc_readback.tcl
	@$(call sdc_readback,$<,$(call view_libs,SS),$(HANDOFF_SLICE)/rop_slice.v,rop_slice,$@.new)
	@mv $@.new $@

$(HANDOFF_TOP)/dione_rop.%.readback.log: $(HANDOFF_TOP)/dione_rop.%.sdc $(HANDOFF_TOP)/dione_rop.v \
    $(HANDOFF_SLICE)/rop_slice_slow.lib $(HANDOFF_SCRIPTS)/sdc_readback.tcl
	@$(call sdc_readback,$<,$(call view_libs,SS) $(HANDOFF_SLICE)/rop_slice_slow.lib,$(HANDOFF_TOP)/dione_rop.v,dione_rop,$@.new)
	@mv $@.new $@

# Timing models of the top, a corner in a session of its own, from a run-time
# copy of its constraints without the driving cells, which the model would
# count into every arc.
HANDOFF_MODEL_SDC := $(HANDOFF_TOP)/model_sdc

$(HANDOFF_MODEL_SDC)/dione_rop.func.sdc: constraints/dione_rop.func.sdc constraints/dione_rop.tcl
	@mkdir -p $(@D)
	cp constraints/dione_rop.func.sdc $@
	sed '/^set_driving_cell /d' constraints/dione_rop.tcl > $(@D)/dione_rop.tcl
	@test "$$(diff constraints/dione_rop.tcl $(@D)/dione_rop.tcl | grep -c '^<')" -eq 1 \
	  || { rm -f $@; echo "$@: expected exactly one set_driving_cell line in the constraints"; exit 1; }

$(HANDOFF_TOP)/dione_rop_%.lib: $(HANDOFF_TOP)/dione_rop.odb $(HANDOFF_TOP)/dione_rop.spef \
    $(HANDOFF_SLICE)/rop_slice_%.lib $(HANDOFF_MODEL_SDC)/dione_rop.func.sdc
	TIMING_VIEWS=1 VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*)) $(HANDOFF_SLICE)/rop_slice_$*.lib' VIEW_CORNER=$* \
	  VIEW_DB=$(HANDOFF_TOP)/dione_rop.odb VIEW_SPEF=$(HANDOFF_TOP)/dione_rop.spef \
	  VIEW_SDC=$(abspath $(HANDOFF_MODEL_SDC)/dione_rop.func.sdc) VIEW_LIB=$@ \
	  $(handoff_tool) $(LAYOUT_DIR)/views.tcl > $(HANDOFF_TOP)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_TOP)/views_$*.log; echo "$@: the timer wrote no model of the top"; exit 1; }
	@test -s $@ || { echo "$@: the timer wrote no model of the top"; exit 1; }
	@echo "$@: timing model of the top at $(VIEW_CORNER_$*), $$(grep -c 'pin *(' $@) pins"
	@grep -h '^\[WARNING' $(HANDOFF_TOP)/views_$*.log || true

# Manufacturability rules of one level on any database, .odb or .def.
HANDOFF_RULES_rop_slice = $(SLICE_RULES)
HANDOFF_RULES_dione_rop = $(TOP_RULES)

# design, level, report
define handoff_rules
RULES_DESIGN=$(abspath $(1)) RULES_REPORT=$(abspath $(3)).new $(HANDOFF_RULES_$(2)) \
  $(handoff_tool) $(LAYOUT_ROOT)/scripts/rules_report.tcl > $(3:.txt=.log) 2>&1; \
  status=$$?; grep -q '^RULES \(PASS\|FAIL\)' $(3).new 2>/dev/null || { tail -20 $(3:.txt=.log); echo "$(3): no verdict"; exit 1; }; \
  grep -E '^(  [A-Za-z0-9]|RULES)' $(3).new; test $$status -eq 0 && mv $(3).new $(3)
endef

$(HANDOFF_OUT)/%.rules.txt: $(HANDOFF_OUT)/%.odb $(LAYOUT_ROOT)/scripts/rules_report.tcl
	@$(call handoff_rules,$<,$(notdir $*),$@)

# Scan chains of each level as built, walked on the routed database. The top
# counts each slice copy by the slice's own description. Every hand-off
# compares the lengths with those that the release's scan shift simulation
# flushed, from the logs in HANDOFF_SCAN_LOGS, and a missing log fails it.
HANDOFF_SCAN_LOGS ?= $(CHECKS_BUILD)/scan

# level, block descriptions as MASTER=FILE
define handoff_scan
SCAN_DESIGN=$< SCAN_DESCRIPTION=$@.new SCAN_BLOCKS='$(2)' $(handoff_tool) $(HANDOFF_SCRIPTS)/scan_chains.tcl \
  > $(@D)/$(1).scan_chains.log 2>&1 || { rm -f $@.new; tail -5 $(@D)/$(1).scan_chains.log; exit 1; }
@grep '^scan chains: $(1),' $(@D)/$(1).scan_chains.log
@mv $@.new $@
endef

scan_compare = python3 $(LAYOUT_ROOT)/scripts/scan_description.py $(HANDOFF_OUT)/$(1)/$(1).scan_chains.txt \
  --log $(HANDOFF_SCAN_LOGS)/$(1).log $(addprefix --block ,$(2))

$(HANDOFF_SLICE)/rop_slice.scan_chains.txt: $(HANDOFF_SLICE)/rop_slice.odb $(HANDOFF_SCRIPTS)/scan_chains.tcl
	$(call handoff_scan,rop_slice,)

$(HANDOFF_TOP)/dione_rop.scan_chains.txt: $(HANDOFF_TOP)/dione_rop.odb $(HANDOFF_SLICE)/rop_slice.scan_chains.txt \
    $(HANDOFF_SCRIPTS)/scan_chains.tcl
	$(call handoff_scan,dione_rop,rop_slice=$(HANDOFF_SLICE)/rop_slice.scan_chains.txt)

handoff-scan: $(HANDOFF_SLICE)/rop_slice.scan_chains.txt $(HANDOFF_TOP)/dione_rop.scan_chains.txt
	@$(call scan_compare,rop_slice,)
	@$(call scan_compare,dione_rop,rop_slice=$(HANDOFF_SLICE)/rop_slice.scan_chains.txt)

# A DEF is first read into a database together with the Liberty files, which
# make the SRAM and slice clock pins into register clock pins. Their LEF
# files call these pins signals, and the trunk walk would otherwise go on
# through every SRAM and slice into the data nets.
HANDOFF_RULES_LEFS_rop_slice = $(LAYOUT_LEFS)
HANDOFF_RULES_LEFS_dione_rop = $(LAYOUT_LEFS) $(HANDOFF_SLICE_VIEWS)/rop_slice.lef
HANDOFF_RULES_LIBS_rop_slice = $(call view_libs,SS)
HANDOFF_RULES_LIBS_dione_rop = $(call view_libs,SS) $(HANDOFF_SLICE_VIEWS)/rop_slice_slow.lib
RULES_LEVEL ?= dione_rop
RULES_LEFS ?= $(HANDOFF_RULES_LEFS_$(RULES_LEVEL))
RULES_LIBS ?= $(HANDOFF_RULES_LIBS_$(RULES_LEVEL))
HANDOFF_RULES_NAME = $(HANDOFF_OUT)/rules/$(basename $(notdir $(RULES_DB))).$(RULES_LEVEL)

handoff-rules:
	@test -n "$(RULES_DB)" || { echo "handoff-rules: name the database, RULES_DB=<.odb or .def>"; exit 1; }
	@test -f "$(RULES_DB)" || { echo "handoff-rules: no file $(RULES_DB)"; exit 1; }
	@test -n "$(HANDOFF_RULES_$(RULES_LEVEL))" || { echo "handoff-rules: RULES_LEVEL is rop_slice or dione_rop"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)/rules
	$(if $(filter .def,$(suffix $(RULES_DB))), \
	  RULES_LEFS='$(RULES_LEFS)' RULES_LIBS='$(RULES_LIBS)' RULES_DEF=$(RULES_DB) RULES_DATABASE=$(HANDOFF_RULES_NAME).odb \
	    $(handoff_tool) $(HANDOFF_SCRIPTS)/def_database.tcl > $(HANDOFF_RULES_NAME).read.log 2>&1 \
	    || { tail -20 $(HANDOFF_RULES_NAME).read.log; exit 1; })
	@$(call handoff_rules,$(if $(filter .def,$(suffix $(RULES_DB))),$(HANDOFF_RULES_NAME).odb,$(RULES_DB)),$(RULES_LEVEL),$(HANDOFF_RULES_NAME).rules.txt)

# The readback must fail on each broken file in tests/cases/handoff, whose
# first line names what the log must show.
HANDOFF_CASES := tests/cases/handoff

handoff-cases: handoff-budget-cases $(HANDOFF_SLICE)/rop_slice.v
	@mkdir -p $(HANDOFF_OUT)/cases
	@cases=$$(ls $(HANDOFF_CASES)/*.sdc) || exit 1; \
	for case in $$cases; do \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  log=$(HANDOFF_OUT)/cases/$$(basename $$case .sdc).log; \
	  test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
	  if $(call sdc_readback,$$case,$(call view_libs,SS),$(HANDOFF_SLICE)/rop_slice.v,rop_slice,$$log) \
	    > $$log.out 2>&1; then cat $$log.out; echo "$$case: passed a broken file"; exit 1; fi; \
	  grep -q -E "$$expect" $$log || { cat $$log.out; echo "$$case: no line matches '$$expect'"; exit 1; }; \
	  echo "$$case: $$(tail -1 $$log.out)"; \
	  echo "  $$(grep -m1 -E "$$expect" $$log)"; \
	done

# The rewrite of the port budgets must fail on each broken file in
# tests/cases/handoff/budgets and pass the clean one, and every expect line
# of a case must match its log.
HANDOFF_BUDGET_CASES := $(HANDOFF_CASES)/budgets

.PHONY: handoff-budget-cases
handoff-budget-cases:
	@mkdir -p $(HANDOFF_OUT)/cases
	@cases=$$(ls $(HANDOFF_BUDGET_CASES)/*.sdc) || exit 1; \
	for case in $$cases; do \
	  log=$(HANDOFF_OUT)/cases/budgets_$$(basename $$case .sdc).log; \
	  grep -q '^# expect: ' $$case || { echo "$$case: no expect line"; exit 1; }; \
	  tclsh $(HANDOFF_SCRIPTS)/port_budgets.tcl $$case $(HANDOFF_BUDGET_CASES)/references.txt > $$log 2>&1; \
	  status=$$?; \
	  case $$(basename $$case) in clean*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$case: exit $$status"; exit 1; }; \
	  sed -n 's/^# expect: //p' $$case | while read -r expect; do \
	    grep -q -E -- "$$expect" $$log || { echo "$$case: no line matches '$$expect'"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: exit $$status, $$(grep -m1 '^port budgets:' $$log)"; \
	done

# Each DEF case names on its first lines what the log must show, the scan
# shift log that it is compared with and any block descriptions. Each log
# with an expect line is a case of its own, with the clean slice DEF. Every
# case but the clean ones must fail.
SCAN_CASES := tests/cases/scan_description
SCAN_CASE_LEFS = $(LAYOUT_LEFS) $(SCAN_CASES)/rop_slice.lef

scan-description-cases:
	@mkdir -p $(HANDOFF_OUT)/scan_cases
	@cases=$$(ls $(SCAN_CASES)/*.def && grep -l '^# expect: ' $(SCAN_CASES)/*.log) || exit 1; \
	for case in $$cases; do \
	  name=$$(basename $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  case $$name in *.log) def=$(SCAN_CASES)/clean.def; log=$$case;; *) def=$$case; log=;; esac; \
	  log=$${log:-$$(sed -n 's|^# scan log: |$(SCAN_CASES)/|p' $$def)}; \
	  test -n "$$log" || { echo "$$name: no scan log line"; exit 1; }; \
	  blocks=$$(sed -n 's|^# blocks: \([^=]*\)=|\1=$(SCAN_CASES)/|p' $$def); \
	  out=$(HANDOFF_OUT)/scan_cases/$$name; \
	  rm -f $$out.txt; \
	  { SCAN_DESIGN=$$def SCAN_DESCRIPTION=$$out.txt SCAN_BLOCKS="$$blocks" SCAN_LEFS='$(SCAN_CASE_LEFS)' \
	      $(handoff_tool) $(HANDOFF_SCRIPTS)/scan_chains.tcl \
	    && python3 scripts/scan_description.py $$out.txt --log $$log $${blocks:+--block $$blocks}; } > $$out.log 2>&1; \
	  status=$$?; \
	  grep -q -E "$$expect" $$out.log || { tail -20 $$out.log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in *clean.def) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { tail -20 $$out.log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$out.log | sed 's/^ *//')"; \
	done

# Slack of the paths through the slice's ports, with the slice as its timing
# model and flat with its netlist and parasitics, at SS and FF, and also at TT
# in the port form. The flat session counts the budgets from its own
# reference, as the constraints do. In the port form the model session reads
# the hand-off file of its corner, which counts from the same register. Only
# the flat session can credit the clock path that an output's launch shares
# with that register, so the output ports of the top keep that difference.
HANDOFF_COMPARE := $(HANDOFF_OUT)/compare
HANDOFF_COMPARE_CORNERS ?= $(if $(filter port,$(HANDOFF_SDC_FORM)),slow typ fast,slow fast)
compare_corner = $(firstword $(subst ., ,$*))
compare_view = $(lastword $(subst ., ,$*))
compare_model_sdc_reference = constraints/dione_rop.func.sdc
compare_model_sdc_port = $(HANDOFF_TOP)/dione_rop.func.$(compare_corner).sdc
HANDOFF_COMPARE_FILES := $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(foreach view,model flat,$(HANDOFF_COMPARE)/port_paths.$(corner).$(view).txt))

handoff-compare: $(HANDOFF_COMPARE_FILES)
	tclsh $(HANDOFF_SCRIPTS)/port_table.tcl $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(VIEW_CORNER_$(corner)) \
	  $(HANDOFF_COMPARE)/port_paths.$(corner).model.txt $(HANDOFF_COMPARE)/port_paths.$(corner).flat.txt) \
	  > $(HANDOFF_COMPARE)/port_paths.rst
	@cat $(HANDOFF_COMPARE)/port_paths.rst

$(HANDOFF_COMPARE)/port_paths.%.txt: $(HANDOFF_TOP)/dione_rop.v $(HANDOFF_TOP)/dione_rop.spef $(HANDOFF_SLICE)/rop_slice.v \
    $(HANDOFF_SLICE)/rop_slice.spef $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_SLICE)/rop_slice_$(corner).lib \
    $(if $(filter port,$(HANDOFF_SDC_FORM)),$(HANDOFF_TOP)/dione_rop.func.$(corner).sdc)) $(HANDOFF_SCRIPTS)/port_paths.tcl
	@mkdir -p $(@D)
	CHECK_LIBS='$(call view_libs,$(VIEW_CORNER_$(compare_corner))) $(if $(filter model,$(compare_view)),$(HANDOFF_SLICE)/rop_slice_$(compare_corner).lib)' \
	  CHECK_TOP=dione_rop CHECK_BLOCK=rop_slice \
	  CHECK_SDC=$(if $(filter model,$(compare_view)),$(compare_model_sdc_$(HANDOFF_SDC_FORM)),constraints/dione_rop.func.sdc) \
	  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/dione_rop.v CHECK_TOP_SPEF=$(HANDOFF_TOP)/dione_rop.spef \
	  CHECK_BLOCK_NETLIST=$(HANDOFF_SLICE)/rop_slice.v CHECK_BLOCK_SPEF=$(HANDOFF_SLICE)/rop_slice.spef \
	  PORT_PATHS_VIEW=$(compare_view) PORT_PATHS_REPORT=$@.new \
	  $(handoff_tool) $(HANDOFF_SCRIPTS)/port_paths.tcl > $(@D)/port_paths.$*.log 2>&1 \
	  || { tail -20 $(@D)/port_paths.$*.log; exit 1; }
	@grep '^port paths:' $(@D)/port_paths.$*.log
	@mv $@.new $@
