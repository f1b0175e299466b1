BUMPS_POINTS = signoff/dione_rop.bumps.toml
BUMPS_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LAYOUT_BUILD)/views/rop_slice/rop_slice.lef
BUMPS_DEF ?= $(LAYOUT_BUILD)/views/dione_rop/dione_rop.def
BUMPS_CASES = tests/cases/bumps

bumps:
	python3 scripts/bump_points.py $(addprefix --lef ,$(BUMPS_LEFS)) --out $(BUMPS_POINTS)

bumps-check:
	python3 scripts/bump_points.py --check $(BUMPS_DEF) --points $(BUMPS_POINTS)

# A DEF case is checked with the clean points and a points case on the clean
# DEF. Each names on its first line what the check must print, and every case
# but the clean ones must make it fail.
bumps-cases:
	@mkdir -p $(LAYOUT_BUILD)/cases
	@for case in $(BUMPS_CASES)/*.def $(BUMPS_CASES)/*.toml; do \
	  name=$$(basename $$case); \
	  def=$(BUMPS_CASES)/clean.def; points=$(BUMPS_CASES)/clean.toml; \
	  case $$name in *.def) def=$$case;; *.toml) points=$$case;; esac; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(LAYOUT_BUILD)/cases/bumps_$$name.log; \
	  python3 scripts/bump_points.py --check $$def --points $$points > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean.*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log)"; \
	done

.PHONY: bumps bumps-check bumps-cases
