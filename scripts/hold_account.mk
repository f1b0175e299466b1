HOLD_ACCOUNT_OUT ?= $(BUILD)/hold-account
HOLD_ACCOUNT_THREADS ?= 4
HOLD_ACCOUNT_PORTS ?= axi_awready
HOLD_ACCOUNT_SIGNOFF = $(SIGNOFF_OUT)/$(TOP_ECO2_NAME)
HOLD_ACCOUNT_SIGNOFF_1.1 = $(SIGNOFF_OUT)/$(ECO_NAME)
HOLD_ACCOUNT_NETLIST ?= $(TOP_NETLIST)
HOLD_ACCOUNT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_ECO2_VIEWS)/rop_slice.lef

HOLD_ACCOUNT_LIBS_1.2_SS = $(call view_libs,SS) $(SLICE_ECO2_VIEWS)/rop_slice_slow.lib
HOLD_ACCOUNT_LIBS_1.2_FF = $(call view_libs,FF) $(SLICE_ECO2_VIEWS)/rop_slice_fast.lib
HOLD_ACCOUNT_LIBS_1.1_SS = $(call view_libs,SS) $(TOP_SLICE_SLOW_LIB)
HOLD_ACCOUNT_DB_1.2 = $(TOP_ECO2_RESULTS)/6_final.odb
HOLD_ACCOUNT_DB_1.1 = $(ECO_RESULTS)/6_final.odb
HOLD_ACCOUNT_SPEF_1.2 = $(HOLD_ACCOUNT_SIGNOFF)/parasitics/$(1).spef
HOLD_ACCOUNT_SPEF_1.1 = $(HOLD_ACCOUNT_SIGNOFF_1.1)/parasitics/$(1).spef

# release 1.3, timed on the sign-off extraction of its own whole run
HOLD_ACCOUNT_SIGNOFF_1.3 ?= $(SIGNOFF_OUT)/$(R13_NAME)
HOLD_ACCOUNT_NETLIST_1.3 ?= $(R13_NETLIST)
HOLD_ACCOUNT_LIBS_1.3_SS = $(HOLD_ACCOUNT_LIBS_1.2_SS)
HOLD_ACCOUNT_LIBS_1.3_FF = $(HOLD_ACCOUNT_LIBS_1.2_FF)
HOLD_ACCOUNT_DB_1.3 = $(R13_SPARES_RESULTS)/6_final.odb
HOLD_ACCOUNT_SPEF_1.3 = $(HOLD_ACCOUNT_SIGNOFF_1.3)/parasitics/$(1).spef

# one timing run: name, steps, release, corner, mode, parasitics (spef or placement)
define hold_account_run
$(HOLD_ACCOUNT_OUT)/$(1).tsv: hold-account-inputs$(if $(filter 1.3,$(3)),-1.3)
	@mkdir -p $$(@D)
	ACCOUNT_STEPS='$(2)' ACCOUNT_DB=$$(HOLD_ACCOUNT_DB_$(3)) ACCOUNT_LIBS='$$(HOLD_ACCOUNT_LIBS_$(3)_$(4))' \
	ACCOUNT_CORNER=$(4) ACCOUNT_MODE=$(5) ACCOUNT_SDC=$(abspath constraints/dione_rop.$(5).sdc) \
	ACCOUNT_SPEF=$(if $(filter spef,$(6)),$$(call HOLD_ACCOUNT_SPEF_$(3),$(4))) ACCOUNT_RC=$(PLATFORM_DIR)/setRC.tcl \
	ACCOUNT_PORTS='$(HOLD_ACCOUNT_PORTS)' ACCOUNT_THREADS=$(HOLD_ACCOUNT_THREADS) ACCOUNT_OUT=$$@.new \
	  $(OPENROAD_EXE) -exit scripts/hold_account.tcl > $(HOLD_ACCOUNT_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(HOLD_ACCOUNT_OUT)/$(1).log; exit 1; }
	mv $$@.new $$@
HOLD_ACCOUNT_RUNS_$(3) += $(HOLD_ACCOUNT_OUT)/$(1).tsv
endef

# timing on sign-off's extraction
$(eval $(call hold_account_run,1.2-FF-func-spef,hold clock ports trace,1.2,FF,func,spef))
$(eval $(call hold_account_run,1.2-FF-shift-spef,hold trace,1.2,FF,shift,spef))
$(eval $(call hold_account_run,1.2-SS-func-spef,hold clock ports,1.2,SS,func,spef))
$(eval $(call hold_account_run,1.1-SS-func-spef,clock ports,1.1,SS,func,spef))

# timing on placement estimates, with and without the hold buffers
$(eval $(call hold_account_run,1.2-SS-func-placement,hold,1.2,SS,func,placement))
$(eval $(call hold_account_run,1.2-FF-func-placement,hold,1.2,FF,func,placement))
$(eval $(call hold_account_run,1.2-FF-shift-placement,hold,1.2,FF,shift,placement))
$(eval $(call hold_account_run,1.2-SS-func-unbuffered,remove hold,1.2,SS,func,placement))
$(eval $(call hold_account_run,1.2-FF-func-unbuffered,remove hold,1.2,FF,func,placement))
$(eval $(call hold_account_run,1.2-FF-shift-unbuffered,remove hold,1.2,FF,shift,placement))

# 1.3 on sign-off's extraction only
$(eval $(call hold_account_run,1.3-FF-func-spef,hold clock trace,1.3,FF,func,spef))
$(eval $(call hold_account_run,1.3-FF-shift-spef,hold trace,1.3,FF,shift,spef))
$(eval $(call hold_account_run,1.3-SS-func-spef,clock,1.3,SS,func,spef))

# cells of each stage of the top
HOLD_ACCOUNT_STAGES_1.2 = base/2_floorplan base/3_place base/4_cts base/5_1_grt base/6_final eco1/6_final eco2/6_final
HOLD_ACCOUNT_STAGES_1.3 = r13/2_floorplan r13/3_place r13/4_cts r13/5_1_grt r13/5_2_route r13/5_4_hold_func r13/6_final \
  r13s/6_final

define hold_account_cells
$(HOLD_ACCOUNT_OUT)/cells-$(subst /,-,$(1)).tsv: hold-account-inputs$(if $(filter 1.3,$(2)),-1.3)
	@mkdir -p $$(@D)
	ACCOUNT_STEPS=cells ACCOUNT_DB=$(LAYOUT_BUILD)/results/asap7/dione_rop/$(1).odb ACCOUNT_LIBS= ACCOUNT_CORNER=- \
	ACCOUNT_MODE=- ACCOUNT_SDC= ACCOUNT_SPEF= ACCOUNT_RC= ACCOUNT_PORTS= ACCOUNT_THREADS=$(HOLD_ACCOUNT_THREADS) \
	ACCOUNT_OUT=$$@.new $(OPENROAD_EXE) -exit scripts/hold_account.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
HOLD_ACCOUNT_RUNS_$(2) += $(HOLD_ACCOUNT_OUT)/cells-$(subst /,-,$(1)).tsv
endef

$(foreach release,1.2 1.3,$(foreach stage,$(HOLD_ACCOUNT_STAGES_$(release)),$(eval $(call hold_account_cells,$(stage),$(release)))))

HOLD_ACCOUNT_INPUTS = $(HOLD_ACCOUNT_DB_1.2) $(HOLD_ACCOUNT_DB_1.1) \
  $(foreach corner,SS FF,$(call HOLD_ACCOUNT_SPEF_1.2,$(corner))) $(call HOLD_ACCOUNT_SPEF_1.1,SS) \
  $(HOLD_ACCOUNT_LIBS_1.2_SS) $(HOLD_ACCOUNT_LIBS_1.2_FF) $(HOLD_ACCOUNT_LIBS_1.1_SS) \
  $(foreach stage,$(HOLD_ACCOUNT_STAGES_1.2),$(LAYOUT_BUILD)/results/asap7/dione_rop/$(stage).odb) \
  $(HOLD_ACCOUNT_NETLIST) $(HOLD_ACCOUNT_LEFS) $(SLICE_ECO2_VIEWS)/rop_slice.def \
  $(TOP_ECO2_VIEWS)/dione_rop.def $(ECO_VIEWS)/dione_rop.def \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(HOLD_ACCOUNT_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv)) \
  $(HOLD_ACCOUNT_SIGNOFF_1.1)/timing/func/SS/sta.tsv $(HOLD_ACCOUNT_SIGNOFF)/layout/final.def

HOLD_ACCOUNT_INPUTS_1.3 = $(HOLD_ACCOUNT_DB_1.3) $(HOLD_ACCOUNT_NETLIST_1.3) $(HOLD_ACCOUNT_LIBS_1.3_SS) $(HOLD_ACCOUNT_LIBS_1.3_FF) \
  $(foreach corner,SS FF,$(call HOLD_ACCOUNT_SPEF_1.3,$(corner))) \
  $(foreach stage,$(HOLD_ACCOUNT_STAGES_1.3),$(LAYOUT_BUILD)/results/asap7/dione_rop/$(stage).odb) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(HOLD_ACCOUNT_SIGNOFF_1.3)/timing/$(mode)/$(corner)/sta.tsv)) \
  $(HOLD_ACCOUNT_SIGNOFF_1.3)/layout/final.def \
  $(foreach log,4_1_cts 5_1_grt 5_4_hold_func 5_4_hold_shift,$(R13_LOGS)/$(log).log)

# the routed slice of release 1.2, on sign-off's extraction of that layout
HOLD_ACCOUNT_SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/$(SLICE_ECO2_NAME)
HOLD_ACCOUNT_SLICE_NETLIST ?= $(SLICE_NETLIST)
HOLD_ACCOUNT_SLICE_DB = $(SLICE_ECO2_RESULTS)/6_final.odb
HOLD_ACCOUNT_SLICE_LIBS_SS = $(call view_libs,SS)
HOLD_ACCOUNT_SLICE_LIBS_FF = $(call view_libs,FF)
HOLD_ACCOUNT_SLICE_SPEF = $(HOLD_ACCOUNT_SLICE_SIGNOFF)/parasitics/$(1).spef

# one timing run of the slice: name, steps, corner, mode, parasitics (spef or placement)
define hold_account_slice_run
$(HOLD_ACCOUNT_OUT)/slice-$(1).tsv: hold-account-inputs-slice
	@mkdir -p $$(@D)
	ACCOUNT_STEPS='$(2)' ACCOUNT_DB=$$(HOLD_ACCOUNT_SLICE_DB) ACCOUNT_LIBS='$$(HOLD_ACCOUNT_SLICE_LIBS_$(3))' \
	ACCOUNT_CORNER=$(3) ACCOUNT_MODE=$(4) ACCOUNT_SDC=$(abspath constraints/rop_slice.$(4).sdc) \
	ACCOUNT_SPEF=$(if $(filter spef,$(5)),$$(call HOLD_ACCOUNT_SLICE_SPEF,$(3))) ACCOUNT_RC=$(PLATFORM_DIR)/setRC.tcl \
	ACCOUNT_PORTS= ACCOUNT_THREADS=$(HOLD_ACCOUNT_THREADS) ACCOUNT_OUT=$$@.new \
	  /usr/bin/time -f '%e %M' -o $(HOLD_ACCOUNT_OUT)/slice-$(1).time \
	  $(OPENROAD_EXE) -exit scripts/hold_account.tcl > $(HOLD_ACCOUNT_OUT)/slice-$(1).log 2>&1 \
	  || { tail -20 $(HOLD_ACCOUNT_OUT)/slice-$(1).log; exit 1; }
	mv $$@.new $$@
HOLD_ACCOUNT_RUNS_SLICE += $(HOLD_ACCOUNT_OUT)/slice-$(1).tsv
endef

# with the hold buffers, on sign-off's extraction
$(eval $(call hold_account_slice_run,1.2-FF-func-spef,hold trace,FF,func,spef))
$(eval $(call hold_account_slice_run,1.2-FF-shift-spef,hold trace,FF,shift,spef))
$(eval $(call hold_account_slice_run,1.2-SS-func-spef,hold,SS,func,spef))
$(eval $(call hold_account_slice_run,1.2-SS-shift-spef,hold,SS,shift,spef))

# the nets of the hold buffers on placement estimates, the rest on sign-off's
# extraction, first with the buffers and then without them
$(eval $(call hold_account_slice_run,1.2-FF-func-patched,patch hold,FF,func,spef))
$(eval $(call hold_account_slice_run,1.2-FF-shift-patched,patch hold,FF,shift,spef))
$(eval $(call hold_account_slice_run,1.2-FF-func-unbuffered,patch remove hold,FF,func,spef))
$(eval $(call hold_account_slice_run,1.2-FF-shift-unbuffered,patch remove hold,FF,shift,spef))
$(eval $(call hold_account_slice_run,1.2-SS-func-unbuffered,patch remove hold,SS,func,spef))
$(eval $(call hold_account_slice_run,1.2-SS-shift-unbuffered,patch remove hold,SS,shift,spef))

# every net on placement estimates, as the account of the top was made
$(eval $(call hold_account_slice_run,1.2-FF-func-placement,hold,FF,func,placement))
$(eval $(call hold_account_slice_run,1.2-FF-func-placement-unbuffered,remove hold,FF,func,placement))

# cells of each stage of the slice
HOLD_ACCOUNT_STAGES_SLICE = base/2_floorplan base/3_place base/4_cts base/5_1_grt base/6_final eco2/6_final

define hold_account_slice_cells
$(HOLD_ACCOUNT_OUT)/cells-slice-$(subst /,-,$(1)).tsv: hold-account-inputs-slice
	@mkdir -p $$(@D)
	ACCOUNT_STEPS=cells ACCOUNT_DB=$(LAYOUT_BUILD)/results/asap7/rop_slice/$(1).odb ACCOUNT_LIBS= ACCOUNT_CORNER=- \
	ACCOUNT_MODE=- ACCOUNT_SDC= ACCOUNT_SPEF= ACCOUNT_RC= ACCOUNT_PORTS= ACCOUNT_THREADS=$(HOLD_ACCOUNT_THREADS) \
	ACCOUNT_OUT=$$@.new /usr/bin/time -f '%e %M' -o $(HOLD_ACCOUNT_OUT)/cells-slice-$(subst /,-,$(1)).time \
	  $(OPENROAD_EXE) -exit scripts/hold_account.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
HOLD_ACCOUNT_RUNS_SLICE += $(HOLD_ACCOUNT_OUT)/cells-slice-$(subst /,-,$(1)).tsv
endef

$(foreach stage,$(HOLD_ACCOUNT_STAGES_SLICE),$(eval $(call hold_account_slice_cells,$(stage))))

HOLD_ACCOUNT_INPUTS_SLICE = $(HOLD_ACCOUNT_SLICE_DB) $(HOLD_ACCOUNT_SLICE_NETLIST) \
  $(HOLD_ACCOUNT_SLICE_LIBS_SS) $(HOLD_ACCOUNT_SLICE_LIBS_FF) \
  $(foreach corner,SS FF,$(call HOLD_ACCOUNT_SLICE_SPEF,$(corner))) $(HOLD_ACCOUNT_SLICE_SIGNOFF)/layout/final.def \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(HOLD_ACCOUNT_SLICE_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv)) \
  $(foreach stage,$(HOLD_ACCOUNT_STAGES_SLICE),$(LAYOUT_BUILD)/results/asap7/rop_slice/$(stage).odb) \
  $(foreach log,4_1_cts 5_1_grt,$(LAYOUT_BUILD)/logs/asap7/rop_slice/base/$(log).log)

hold_account_check = @for file in $(1); do test -s $$file || { echo "hold-account: missing $$file"; exit 1; }; done

hold-account-inputs:
	$(call hold_account_check,$(HOLD_ACCOUNT_INPUTS))

hold-account-inputs-1.3:
	$(call hold_account_check,$(HOLD_ACCOUNT_INPUTS_1.3))

hold-account-inputs-slice:
	$(call hold_account_check,$(HOLD_ACCOUNT_INPUTS_SLICE))

# The timing runs take seconds and read layouts that other rules build, so
# they are redone on every call instead of depending on those rules.
hold-account: hold-account-1.2 hold-account-1.3

hold-account-1.2: $(HOLD_ACCOUNT_RUNS_1.2) $(HOLD_ACCOUNT_RUNS_1.1)
	python3 scripts/hold_account.py 1.2 --raw $(HOLD_ACCOUNT_OUT) --netlist $(HOLD_ACCOUNT_NETLIST) \
	  $(addprefix --lef ,$(HOLD_ACCOUNT_LEFS)) --def $(TOP_ECO2_VIEWS)/dione_rop.def --def-1.1 $(ECO_VIEWS)/dione_rop.def \
	  --slice-def $(SLICE_ECO2_VIEWS)/rop_slice.def --spef $(call HOLD_ACCOUNT_SPEF_1.2,SS) \
	  --spef-1.1 $(call HOLD_ACCOUNT_SPEF_1.1,SS) --signoff $(HOLD_ACCOUNT_SIGNOFF) --signoff-1.1 $(HOLD_ACCOUNT_SIGNOFF_1.1) \
	  --layout-logs $(LAYOUT_BUILD)/logs/asap7/dione_rop > $(HOLD_ACCOUNT_OUT)/account.txt.new
	mv $(HOLD_ACCOUNT_OUT)/account.txt.new $(HOLD_ACCOUNT_OUT)/account.txt
	cat $(HOLD_ACCOUNT_OUT)/account.txt

# 1.3 beside 1.2, on the 1.2 runs that read sign-off's extraction
HOLD_ACCOUNT_COMPARED = $(filter %-spef.tsv,$(HOLD_ACCOUNT_RUNS_1.2)) $(filter $(HOLD_ACCOUNT_OUT)/cells-%,$(HOLD_ACCOUNT_RUNS_1.2))

hold-account-1.3: $(HOLD_ACCOUNT_RUNS_1.3) $(HOLD_ACCOUNT_COMPARED)
	python3 scripts/hold_account.py 1.3 --raw $(HOLD_ACCOUNT_OUT) --netlist-1.2 $(HOLD_ACCOUNT_NETLIST) \
	  --netlist-1.3 $(HOLD_ACCOUNT_NETLIST_1.3) --signoff-1.2 $(HOLD_ACCOUNT_SIGNOFF) --signoff-1.3 $(HOLD_ACCOUNT_SIGNOFF_1.3) \
	  --layout-logs $(LAYOUT_BUILD)/logs/asap7/dione_rop > $(HOLD_ACCOUNT_OUT)/account-1.3.txt.new
	mv $(HOLD_ACCOUNT_OUT)/account-1.3.txt.new $(HOLD_ACCOUNT_OUT)/account-1.3.txt
	cat $(HOLD_ACCOUNT_OUT)/account-1.3.txt

# Each case is the output of a timing run, and only the clean one is complete.
HOLD_ACCOUNT_CASES = tests/cases/hold-account

hold-account-cases:
	@mkdir -p $(HOLD_ACCOUNT_OUT)/cases
	@for case in $(HOLD_ACCOUNT_CASES)/*.tsv; do \
	  name=$$(basename $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(HOLD_ACCOUNT_OUT)/cases/$$name.txt; \
	  python3 scripts/hold_account.py run-check $$case > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean.*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done

hold-account-slice: $(HOLD_ACCOUNT_RUNS_SLICE)
	python3 scripts/hold_account.py slice --raw $(HOLD_ACCOUNT_OUT) --netlist $(HOLD_ACCOUNT_SLICE_NETLIST) \
	  --signoff $(HOLD_ACCOUNT_SLICE_SIGNOFF) --layout-logs $(LAYOUT_BUILD)/logs/asap7/rop_slice \
	  > $(HOLD_ACCOUNT_OUT)/account-slice-1.2.txt.new
	mv $(HOLD_ACCOUNT_OUT)/account-slice-1.2.txt.new $(HOLD_ACCOUNT_OUT)/account-slice-1.2.txt
	cat $(HOLD_ACCOUNT_OUT)/account-slice-1.2.txt

.PHONY: hold-account hold-account-1.2 hold-account-1.3 hold-account-slice hold-account-cases hold-account-inputs \
  hold-account-inputs-1.3 hold-account-inputs-slice
