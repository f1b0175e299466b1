HOLD_STAGES_OUT = $(BUILD)/hold-stages
HOLD_STAGES_TIMEOUT ?= 600

# stage databases of each release and level in flow order, under the level's results folder
HOLD_STAGES_1.2_rop_slice = base/3_place.odb base/4_cts.odb base/5_1_grt.odb base/5_2_route.odb base/6_final.odb \
  eco2/6_final.odb
HOLD_STAGES_1.2_dione_rop = base/3_place.odb base/4_cts.odb base/5_1_grt.odb base/5_2_route.odb base/6_final.odb \
  eco1/6_final.odb eco2/6_final.odb
HOLD_STAGES_1.3_dione_rop = r13/3_place.odb r13/4_cts.odb r13/5_1_grt.odb r13/5_2_route.odb r13/5_4_hold_func.odb \
  r13/6_1_fill.odb r13s/6_1_fill.odb r13s/6_final.odb
HOLD_STAGES_1.4_rop_slice = r14/3_place.odb r14/4_cts.odb r14/5_1_grt.odb r14/5_2_route.odb r14/5_4_hold_func.odb \
  r14/6_1_fill.odb r14s/6_1_fill.odb r14s/6_final.odb
HOLD_STAGES_1.4_dione_rop = $(HOLD_STAGES_1.4_rop_slice)
HOLD_STAGES_1.5_rop_slice = g11/3_place.odb g11/4_cts.odb g11/5_1_grt.odb g11/5_2_route.odb g11/5_4_hold_func.odb \
  g11/6_1_fill.odb g11s/6_1_fill.odb g11s/6_final.odb
HOLD_STAGES_1.5_dione_rop = $(HOLD_STAGES_1.5_rop_slice)

# hand-off DEF of each, written from its last stage
HOLD_STAGES_DEF_1.2_rop_slice = $(SLICE_ECO2_VIEWS)/rop_slice.def
HOLD_STAGES_DEF_1.2_dione_rop = $(TOP_ECO2_VIEWS)/dione_rop.def
HOLD_STAGES_DEF_1.3_dione_rop = $(R13_VIEWS)/dione_rop.def
HOLD_STAGES_DEF_1.4_rop_slice = $(LAYOUT_BUILD)/views/rop_slice-r14/rop_slice.def
HOLD_STAGES_DEF_1.4_dione_rop = $(LAYOUT_BUILD)/views/dione_rop-r14/dione_rop.def
HOLD_STAGES_DEF_1.5_rop_slice = $(LAYOUT_BUILD)/views/rop_slice-g11/rop_slice.def
HOLD_STAGES_DEF_1.5_dione_rop = $(LAYOUT_BUILD)/views/dione_rop-g11/dione_rop.def

HOLD_STAGES_RELEASE ?= 1.3
HOLD_STAGES_LEVEL ?= dione_rop
HOLD_STAGES_ROOT ?= $(LAYOUT_BUILD)/results/asap7/$(HOLD_STAGES_LEVEL)
HOLD_STAGES_RESULTS ?= $(HOLD_STAGES_$(HOLD_STAGES_RELEASE)_$(HOLD_STAGES_LEVEL))
HOLD_STAGES_DEF ?= $(HOLD_STAGES_DEF_$(HOLD_STAGES_RELEASE)_$(HOLD_STAGES_LEVEL))
HOLD_STAGES_RUN = $(HOLD_STAGES_OUT)/$(HOLD_STAGES_LEVEL)-$(subst /,-,$(basename $(lastword $(HOLD_STAGES_RESULTS))))
hold_stages_fail = echo "HOLD STAGES FAIL $(HOLD_STAGES_LEVEL): $(1)"; exit 1

# Every listing is written again on each call, one database at a time,
# because reading a database takes seconds and a kept listing could be
# older than a database that another run has rebuilt since.
hold-stages:
	@test -n "$(HOLD_STAGES_RESULTS)" || { $(call hold_stages_fail,no stage databases for release $(HOLD_STAGES_RELEASE)); }
	@for stage in $(HOLD_STAGES_RESULTS); do \
	  test -f $(HOLD_STAGES_ROOT)/$$stage || { $(call hold_stages_fail,missing stage database $(HOLD_STAGES_ROOT)/$$stage); }; \
	done
	@test -f $(HOLD_STAGES_DEF) || { $(call hold_stages_fail,missing hand-off DEF $(HOLD_STAGES_DEF)); }
	@rm -rf $(HOLD_STAGES_RUN)
	@mkdir -p $(HOLD_STAGES_RUN)
	@for stage in $(HOLD_STAGES_RESULTS); do \
	  listing=$(HOLD_STAGES_RUN)/$$(echo $${stage%.odb} | tr / -).txt; \
	  HOLD_STAGES_DB=$(HOLD_STAGES_ROOT)/$$stage HOLD_STAGES_LISTING=$$listing \
	    timeout $(HOLD_STAGES_TIMEOUT) $(OPENROAD_EXE) -threads 1 -exit scripts/hold_stages.tcl > $$listing.log 2>&1 \
	    || { status=$$?; tail -20 $$listing.log; $(call hold_stages_fail,the listing of $$stage ended with status $$status); }; \
	done
	@python3 scripts/hold_stages.py --level $(HOLD_STAGES_LEVEL) --def $(HOLD_STAGES_DEF) \
	  $(foreach stage,$(HOLD_STAGES_RESULTS),$(HOLD_STAGES_RUN)/$(subst /,-,$(stage:.odb=)).txt) > $(HOLD_STAGES_RUN).txt 2>&1; \
	  status=$$?; cat $(HOLD_STAGES_RUN).txt; exit $$status

# Each case file holds an expect line and then the script's arguments, one
# a line, relative to the case folder. Cases named clean pass, the rest fail.
HOLD_STAGES_CASES = tests/cases/hold_stages

hold-stages-cases:
	@mkdir -p $(HOLD_STAGES_OUT)/cases
	@for case in $(HOLD_STAGES_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(abspath $(HOLD_STAGES_OUT))/cases/$$name.txt; \
	  (cd $(HOLD_STAGES_CASES) && python3 $(CURDIR)/scripts/hold_stages.py --level hold_case $$(sed 1d $$name.case)) \
	    > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done
	@log=$(HOLD_STAGES_OUT)/cases/missing_database.txt; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-stages HOLD_STAGES_LEVEL=hold_case HOLD_STAGES_ROOT=$(HOLD_STAGES_CASES) \
	    HOLD_STAGES_RESULTS=base/4_cts.odb HOLD_STAGES_DEF=$(HOLD_STAGES_CASES)/defs/clean.def \
	    > $$log 2>&1 && { cat $$log; echo "missing_database: passed"; exit 1; }; \
	  grep -q -E '^HOLD STAGES FAIL hold_case: missing stage database .*/base/4_cts.odb$$' $$log \
	    || { cat $$log; echo "missing_database: no line names the missing database"; exit 1; }; \
	  echo "missing_database: $$(grep -m1 'missing stage database' $$log)"

.PHONY: hold-stages hold-stages-cases
