HOLD_COUNT_BUILD = $(BUILD)/checks-hold
HOLD_COUNT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# routed views of release 1.3, whose slice is that of 1.2
HOLD_COUNT_DEF_rop_slice = $(LAYOUT_BUILD)/views/rop_slice-eco2/rop_slice.def
HOLD_COUNT_DEF_dione_rop = $(LAYOUT_BUILD)/views/dione_rop-r13/dione_rop.def

HOLD_COUNT_LEVEL ?= dione_rop
HOLD_COUNT_DEF ?= $(HOLD_COUNT_DEF_$(HOLD_COUNT_LEVEL))
HOLD_COUNT_LIMIT ?= 1500

hold-count:
	@mkdir -p $(HOLD_COUNT_BUILD)
	@python3 scripts/hold_count.py --def $(HOLD_COUNT_DEF) --limit $(HOLD_COUNT_LIMIT) --level $(HOLD_COUNT_LEVEL) \
	  $(addprefix --lef ,$(HOLD_COUNT_LEFS)) > $(HOLD_COUNT_BUILD)/$(HOLD_COUNT_LEVEL).txt 2>&1; \
	  status=$$?; cat $(HOLD_COUNT_BUILD)/$(HOLD_COUNT_LEVEL).txt; exit $$status

# Every case is counted against a limit of 3, and the clean case holds 2 hold buffers.
HOLD_COUNT_CASES = tests/cases/hold

hold-count-cases:
	@mkdir -p $(HOLD_COUNT_BUILD)/cases
	@for case in $(HOLD_COUNT_CASES)/*.def; do \
	  name=$$(basename $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(HOLD_COUNT_BUILD)/cases/$$name.txt; \
	  python3 scripts/hold_count.py --def $$case --limit 3 --level hold_case \
	    $(addprefix --lef ,$(HOLD_COUNT_LEFS)) > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean.*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done

.PHONY: hold-count hold-count-cases
