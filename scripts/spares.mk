SPARES_PLAN ?= flow/spares/plan.txt
SPARES_BUILD = $(BUILD)/checks-spares
SPARES_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# routed views of release 1.2
# The slice holds its own SRAM banks, so it reads the SRAM abstract as well as the top.
SPARES_DEF_rop_slice = $(LAYOUT_BUILD)/views/rop_slice-eco2/rop_slice.def
SPARES_NETLIST_rop_slice = $(BUILD)/synth/rop_slice/rop_slice.v
SPARES_LEFS_rop_slice = $(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF)
SPARES_DEF_dione_rop = $(LAYOUT_BUILD)/views/dione_rop-eco2/dione_rop.def
SPARES_NETLIST_dione_rop = $(BUILD)/synth/dione_rop-eco1/dione_rop.v
SPARES_LEFS_dione_rop = $(SPARES_CELL_LEFS) $(SPARES_SRAM_LEF) $(LAYOUT_BUILD)/views/rop_slice/rop_slice.lef

SPARES_LEVEL ?= rop_slice
SPARES_DEF ?= $(SPARES_DEF_$(SPARES_LEVEL))
SPARES_NETLIST ?= $(SPARES_NETLIST_$(SPARES_LEVEL))
SPARES_LEFS ?= $(SPARES_LEFS_$(SPARES_LEVEL))

spares-check:
	@mkdir -p $(SPARES_BUILD)
	@python3 scripts/spare_check.py --plan $(SPARES_PLAN) --level $(SPARES_LEVEL) --def $(SPARES_DEF) \
	  --netlist $(SPARES_NETLIST) $(addprefix --lef ,$(SPARES_LEFS)) > $(SPARES_BUILD)/$(SPARES_LEVEL).txt 2>&1; \
	  status=$$?; cat $(SPARES_BUILD)/$(SPARES_LEVEL).txt; exit $$status

spares-checks:
	@failed=0; \
	for level in rop_slice dione_rop; do \
	  $(MAKE) --no-print-directory spares-check SPARES_LEVEL=$$level || failed=1; \
	done; \
	exit $$failed

# A DEF case is checked with the clean plan and a plan case on the clean DEF. Each names
# on its first line what the check must print, and every case but the clean ones must fail.
SPARES_CASES = tests/cases/spares
SPARES_CASE_LEFS = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

spares-cases:
	@mkdir -p $(SPARES_BUILD)/cases
	@for case in $(SPARES_CASES)/*.def $(SPARES_CASES)/*.plan; do \
	  name=$$(basename $$case); \
	  def=$(SPARES_CASES)/clean.def; plan=$(SPARES_CASES)/clean.plan; \
	  case $$name in *.def) def=$$case;; *.plan) plan=$$case;; esac; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(SPARES_BUILD)/cases/$$name.txt; \
	  python3 scripts/spare_check.py --plan $$plan --level spare_case --def $$def --netlist $(SPARES_CASES)/clean.v \
	    $(addprefix --lef ,$(SPARES_CASE_LEFS)) > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean.*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done

.PHONY: spares-check spares-checks spares-cases
