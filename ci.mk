CI_BUILD ?= $(BUILD)/ci
CI_JOBS ?= 8
comma := ,

# function checks of the top
# coverage joined at RTL freeze
CI_COVERAGE ?= coverage
CI_FUNCTION_CHECKS = lock,design,bench,mutants$(if $(CI_COVERAGE),$(comma)$(CI_COVERAGE))

ci-function:
	signoff run signoff/dione_rop.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

# function checks of the ECO of release 1.1, on the patched copy of the RTL and testbench
ci-eco-function: eco-sources
	signoff run signoff/$(ECO_NAME).toml -j $(CI_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-eco-function

# the same at the 909 ps period of the 1.1 GHz grade
ci-g11-function: eco-sources
	signoff run signoff/$(G11_NAME).toml -j $(CI_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-g11-function

# function checks of ECO 3 of release 1.6, on its patched copy
ci-eco3-function: eco3-sources
	signoff run signoff/$(ECO3_NAME).toml -j $(CI_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-eco3-function

# the same at the 909 ps period of the 1.1 GHz grade, on the withdrawn ECO of the
# 1.5 top; not a step of CI
ci-g11-eco3-function: eco3-sources
	signoff run signoff/$(G11_ECO3_NAME).toml -j $(CI_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-g11-eco3-function

# the slice through placement, and its placed views
PLACED_SLICE_DB = $(call layout_results,rop_slice)/3_place.odb
PLACED_SLICE_DEF = $(CI_BUILD)/rop_slice.place.def
PLACED_SLICE_NETLIST = $(CI_BUILD)/rop_slice.place.v

slice-placed-views:
	@mkdir -p $(CI_BUILD)
	PLACED_DB=$(PLACED_SLICE_DB) PLACED_DEF=$(PLACED_SLICE_DEF) PLACED_NETLIST=$(PLACED_SLICE_NETLIST) \
	  $(OPENROAD_EXE) -exit scripts/placed_views.tcl > $(CI_BUILD)/placed_views.log 2>&1 \
	  || { tail -20 $(CI_BUILD)/placed_views.log; exit 1; }

# unconstrained endpoints, constraints that match nothing, macros and supplies of the placed slice
PLACED_LIBS = $(SLOW_LIBS)

slice-placed-check:
	@mkdir -p $(CI_BUILD)
	@failed=0; \
	for sdc in $(SLICE_SDC) $(subst .func.,.shift.,$(SLICE_SDC)); do \
	  log=$(CI_BUILD)/placed_check.$$(basename $$sdc .sdc).log; \
	  PLACED_DESIGN=$(PLACED_SLICE_DB) PLACED_LIBS='$(PLACED_LIBS)' PLACED_SDC=$$sdc \
	    $(OPENROAD_EXE) -exit scripts/placed_check.tcl > $$log 2>&1 || failed=1; \
	  grep -q '^PLACED CHECK' $$log || tail -20 $$log; \
	  grep -E '^(  (pass|FAIL)|    |PLACED CHECK)' $$log; \
	done; \
	exit $$failed

# Each case is a DEF or an SDC that pairs with the clean one of the other kind, and names on its
# first line what the check must print. Every case but the clean one must also make the check fail.
PLACED_CASES = tests/cases/placed
PLACED_CASE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/fakeram7_256x32.lib
PLACED_CASE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

placed-cases:
	@mkdir -p $(CI_BUILD)/cases
	@for case in $(PLACED_CASES)/*.def $(PLACED_CASES)/*.sdc; do \
	  name=$$(basename $$case); \
	  def=$(PLACED_CASES)/clean.def; sdc=$(PLACED_CASES)/clean.sdc; \
	  case $$name in *.def) def=$$case;; *.sdc) sdc=$$case;; esac; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(CI_BUILD)/cases/$$name.log; \
	  PLACED_DESIGN=$$def PLACED_SDC=$$sdc PLACED_LIBS='$(PLACED_CASE_LIBS)' PLACED_LEFS='$(PLACED_CASE_LEFS)' \
	    $(OPENROAD_EXE) -exit scripts/placed_check.tcl > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { tail -20 $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean.*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { tail -20 $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done

# the placed slice against its RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv-rop_slice EQUIV_NETLIST_rop_slice=$(PLACED_SLICE_NETLIST)

# constraints at every mode and corner, the slice as placed and the top as synthesized
ci-early-slice:
	signoff run signoff/rop_slice.toml -j $(CI_JOBS) --early $(PLACED_SLICE_DEF) --out $(BUILD)/signoff/ci-early-rop_slice

ci-early-top:
	signoff run signoff/dione_rop.toml -j $(CI_JOBS) --early $(BUILD)/synth/dione_rop/dione_rop.v \
	  --out $(BUILD)/signoff/ci-early-dione_rop

# Every step runs even after one has failed, so that a run shows all that fails, and the run fails if any did.
CI_STEPS = ci-function ci-eco-function ci-g11-function ci-eco3-function eco3-before-bench bumps-cases spares-cases hold-count-cases hold-stages-cases hold-account-cases \
  scan-description-cases handoff-budget-cases vt-mix-cases review-bench \
  synth-slice slice-place slice-placed-views slice-placed-check placed-cases slice-check slice-rules layout-cases \
  ci-equiv ci-early-slice synth-top ci-early-top checks-bad

ci:
	@mkdir -p $(CI_BUILD)
	@: > $(CI_BUILD)/steps.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %-5s %5d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI_BUILD)/steps.txt; \
	done; \
	cat $(CI_BUILD)/steps.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-function ci-eco-function ci-g11-function ci-eco3-function ci-g11-eco3-function ci-equiv ci-early-slice ci-early-top slice-placed-views slice-placed-check placed-cases
